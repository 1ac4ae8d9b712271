import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import dcb_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def run_case(name):
    events, state = model.run(model.load_scenario(CASES / f"{name}.json"))
    return events, state


def pixels(event):
    return sorted((hit.column, hit.row, hit.side) for hit in event.hits)


def test_tot_range():
    assert model.tot_allowed(10.76, 12.76) == {1, 2}
    assert model.tot_allowed(10.76, 12.26) == {0, 1, 2}
    assert model.tot_allowed(0.76, 40.76) == {15}


def test_latency_clamp_values():
    assert model.Config(latency=5).active_latency == 17
    assert model.Config(latency=250).active_latency == 200
    assert model.Config(latency=120).active_latency == 120


def test_match_basic():
    events, _ = run_case("match_basic")
    assert [event.number for event in events] == [0, 1, 2]
    assert [event.timestamp for event in events] == [10, 11, 20]
    assert pixels(events[0]) == [(0, 3, 0), (1, 40, 1), (2, 63, 0), (3, 0, 1)]
    assert pixels(events[1]) == [(1, 7, 0)]
    assert events[2].count == 0
    assert all(event.refused == 0 and event.latency == 20 for event in events)
    assert all(event.cell_overflow_may == 0 for event in events)


def test_third_hit_dropped_with_cell_overflow():
    events, state = run_case("slots_full")
    assert [pixels(event) for event in events[:3]] == [[(1, 5, 0)], [(1, 5, 1)], [(2, 9, 0)]]
    # the drop in crossing 12 flags every event ended before expiry passes it
    assert [event.cell_overflow for event in events[:3]] == [0b0010] * 3
    assert events[3].cell_overflow == 0
    assert len(state.drops[1]) == 1


def test_expiry_frees_slots():
    events, state = run_case("expiry_frees")
    assert len(events) == 1
    assert pixels(events[0]) == [(0, 30, 1)]
    assert len(state.drops[0]) == 1


def test_mask_loaded_after_hit():
    events, _ = run_case("mask_after_hit")
    assert [event.latency for event in events] == [60, 60]
    assert pixels(events[0]) == [(0, 11, 1)]
    assert pixels(events[1]) == [(0, 12, 0)]
    assert all(event.cell_overflow_may == 0 for event in events)


def test_latency_clamp_in_header():
    events, _ = run_case("latency_clamp")
    assert [(event.latency, event.timestamp) for event in events] == [(17, 60), (200, 160)]
    assert pixels(events[0]) == [(3, 20, 0)]
    assert pixels(events[1]) == [(3, 21, 0)]


def test_disabled_column():
    events, _ = run_case("column_disable")
    assert pixels(events[0]) == [(1, 4, 0)]
    assert events[1].count == 0
    assert all(event.cell_overflow_may == 0 for event in events)


def test_full_trigger_fifo_refuses_and_counts():
    events, _ = run_case("fifo_full")
    assert events[0].count == 128
    accepted = len(events)
    assert accepted == 1 + model.FIFO_DEPTH + 1
    assert [event.number for event in events] == list(range(accepted))
    assert events[-1].refused == 26 - accepted
    assert all(event.refused == 0 for event in events[:-1])


def test_crossing_reset_flush():
    events, _ = run_case("flush_timing_reset")
    assert [event.timing_reset for event in events] == [False] + [True] * 5 + [False]
    assert all(event.count == 0 for event in events[1:6])
    assert events[0].count == 128
    assert (events[-1].number, events[-1].refused) == (0, 0)
    assert pixels(events[-1]) == [(2, 2, 0)]
    stale = (2, 1, 0)
    assert all(stale not in pixels(event) for event in events)


def test_core_reset_gap():
    events, _ = run_case("core_reset_gap")
    numbers = [event.number for event in events]
    assert numbers[0] > 0
    assert numbers == list(range(numbers[0], numbers[0] + len(events)))
    assert events[0].refused >= 2
    assert events[0].cell_overflow == 0b1111
    assert pixels(events[-1]) == [(3, 3, 0)]


def test_overrun_and_alias():
    events, _ = run_case("overrun_alias")
    flagged = [event for event in events if event.overrun]
    assert flagged
    assert all(event.count == 0 for event in flagged)
    # flagged events form one run in trigger order
    positions = [index for index, event in enumerate(events) if event.overrun]
    assert positions == list(range(positions[0], positions[-1] + 1))
    # the untriggered hits whose crossings later triggers alias come first
    aliased = {0, 1, 2}
    for event in events:
        assert all(hit.pulse not in aliased for hit in event.hits + event.optional)
    last = events[-1]
    assert not last.overrun and pixels(last) == [(2, 3, 0)]
    dropped = [event for event in events if event.overrun and event.timestamp == 600 % 256]
    assert all(event.cell_overflow & 0b0100 for event in dropped)


def test_queue_overflow():
    events, _ = run_case("queue_overflow")
    assert [event.count for event in events[:2]] == [512, 512]
    flagged = [event for event in events if event.queue_overflow]
    assert flagged and all(event.queue_overflow == 0b0001 for event in flagged)
    for event in flagged:
        assert event.count < 128
    assert all(event.count == 128 for event in events[2:] if not event.queue_overflow)


def test_merge_order_round_robin():
    events, _ = run_case("merge_order")
    order = [[(hit.column, hit.row, hit.side) for hit in event.hits] for event in events]
    # two words a turn from column 1 on, then on from the last column served
    assert order[0] == [(1, 0, 1), (1, 1, 1), (3, 5, 0), (0, 1, 0), (0, 2, 0),
                        (1, 2, 1), (1, 3, 1), (0, 3, 0)]
    assert order[1] == [(2, 7, 0), (2, 8, 1), (3, 9, 0)]
    assert order[2] == [(0, 12, 1), (3, 13, 0)]
    # the core reset starts the turn again after column 0
    assert order[3] == [(3, 21, 1), (0, 20, 0)]


@pytest.mark.parametrize("name", sorted(path.stem for path in CASES.glob("*.json")))
def test_events_in_trigger_order(name):
    events, state = run_case(name)
    triggers = [event.trigger for event in events]
    assert triggers == sorted(triggers)
    for event in events:
        assert event.cell_overflow & ~event.cell_overflow_may == 0
        if event.timing_reset or event.overrun:
            assert event.count == 0 and event.queue_overflow == 0
        for hit in event.hits:
            pixel, rise, fall = state.scenario.pulses[hit.pulse]
            assert model.pixel_fields(pixel) == (hit.column, hit.row, hit.side)


# AGREEMENT WITH THE TESTBENCH
# The bench's directed runs print their stimulus and every event they judged
# with +verbose. The model replays the stimulus and must predict the same
# events. The bench is built here with the simulator when it is out of date.
BENCH_DIR = ROOT / "build" / "tb" / "agreement"
BX_PHASE_NS = 3.1
AGREEMENT_RUNS = ["latency", "workload", "wrap", "masks"]


def bench_binary():
    binary = BENCH_DIR / "obj" / "dcb_tb"
    sources = [ROOT / "tb" / "files.f", *(ROOT / "tb").glob("*.sv"), *(ROOT / "rtl").glob("*.sv")]
    newest = max(path.stat().st_mtime for path in sources)
    if binary.exists() and binary.stat().st_mtime > newest:
        return binary
    BENCH_DIR.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-j", "4", "--top-module", "dcb_tb", "-f", "tb/files.f",
               "--Mdir", str(BENCH_DIR / "obj"), "-o", "dcb_tb"]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BENCH_DIR / "build.log").write_text(done.stdout + done.stderr)
    assert done.returncode == 0, f"the bench does not build, see {BENCH_DIR / 'build.log'}"
    return binary


def run_bench(name):
    done = subprocess.run([str(bench_binary()), f"+test={name}", "+period_ns=7.272", "+verbose"],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)
    (BENCH_DIR / f"{name}.log").write_text(done.stdout)
    return done.stdout


def parse_bench(text):
    stimulus = {"pulse": [], "trigger": [], "load": [], "epoch": {}}
    events = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "STIM":
            kind = words[1]
            if kind == "pulse":
                stimulus["pulse"].append((int(words[2]), float(words[3]), float(words[4])))
            elif kind == "trigger":
                stimulus["trigger"].append(int(words[2]))
            elif kind == "load":
                mask = int(words[5], 16)
                stimulus["load"].append((float(words[2]), int(words[3]), int(words[4]), mask))
            elif kind == "epoch":
                stimulus["epoch"][int(words[2])] = int(words[3])
        elif words[0] == "EVENT":
            fields = dict(zip(words[1::2], words[2::2]))
            events.append({key: int(value, 16) if key in ("qov", "cov") else int(value)
                           for key, value in fields.items()} | {"hits": []})
        elif words[0] == "HIT" and events:
            events[-1]["hits"].append((int(words[1]), int(words[2])))
    return stimulus, events


def scenario_from(stimulus, end_edge):
    offset = stimulus["epoch"][1]

    def crossings(time_ns):
        return (time_ns - BX_PHASE_NS) / model.CROSSING_NS - offset

    pulses = [(pixel, crossings(rise), crossings(fall)) for pixel, rise, fall in stimulus["pulse"]]
    triggers = [edge - 1 - offset for edge in stimulus["trigger"]]
    loads = []
    for time_ns, latency, enable, mask in stimulus["load"]:
        masked = frozenset(pixel for pixel in range(model.PIXELS) if (mask >> pixel) & 1)
        loads.append((crossings(time_ns), model.Config(masked, latency, enable)))
    # The model runs on past the last judged event long enough to deliver an
    # event of 512 hits, the largest that the wrap run's sweep makes.
    return model.Scenario(pulses, triggers, loads, [], [], end_edge - offset + 120)


@pytest.mark.parametrize("name", AGREEMENT_RUNS)
def test_bench_agrees_with_model(name):
    text = run_bench(name)
    assert text.strip().splitlines()[-1] != "" and "BENCH PASS" in text, f"bench run {name} failed"
    stimulus, bench_events = parse_bench(text)
    assert bench_events, "the bench printed no events"
    scenario = scenario_from(stimulus, max(event["edge"] for event in bench_events))
    predicted, _ = model.run(scenario)
    assert len(predicted) == len(bench_events)
    for seen, expected in zip(bench_events, predicted):
        assert seen["number"] == expected.number
        assert seen["ts"] == expected.timestamp
        assert seen["latency"] == expected.latency
        assert seen["refused"] == expected.refused
        assert seen["tr"] == int(expected.timing_reset)
        assert seen["ov"] == int(expected.overrun)
        assert seen["qov"] == expected.queue_overflow
        assert expected.cell_overflow & ~seen["cov"] == 0
        assert seen["cov"] & ~expected.cell_overflow_may == 0
        required = {model.pixel_index(h.column, h.row, h.side): h.tot for h in expected.hits}
        optional = {model.pixel_index(h.column, h.row, h.side): h.tot for h in expected.optional}
        delivered = dict(seen["hits"])
        assert set(required) <= set(delivered)
        assert set(delivered) <= set(required) | set(optional)
        for pixel, tot in delivered.items():
            assert tot in required.get(pixel, optional.get(pixel))
