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


# LATENCY CUT
# The copy takes effect at the load's ring edge, so the count K at the copy
# is the crossing in which the load's time lies.
def rise_window(scenario, load, capture):
    time, config = scenario.loads[load]
    old = scenario.loads[load - 1][1].active_latency if load > 0 else model.LATENCY_RESET
    edge = int(time) + config.active_latency - old
    if capture <= edge - 3:
        return "flagged"
    return "either" if capture == edge - 2 else "kept"


def assert_window(scenario, load, event):
    window = rise_window(scenario, load, scenario.triggers[event.trigger])
    if window == "flagged":
        assert event.latency_cut and event.cell_overflow == 0b1111 and event.count == 0
    elif window == "either":
        assert event.latency_cut_may and not event.latency_cut
        assert event.cell_overflow_may == 0b1111 and not event.hits
    else:
        assert not event.latency_cut and not event.latency_cut_may
    return window


def optional_pixels(event):
    return sorted((hit.column, hit.row, hit.side) for hit in event.optional)


def test_latency_rise_window():
    events, state = run_case("latency_rise")
    scenario = state.scenario
    windows = [assert_window(scenario, load, event)
               for load, group in ((0, events[:5]), (2, events[5:7]), (4, events[7:]))
               for event in group]
    assert windows == ["flagged"] * 3 + ["kept"] * 2 + ["either", "kept"] * 2
    assert [event.latency for event in events] == [60] * 9
    assert [event.latency_cut for event in events] == [True] * 3 + [False] * 6
    assert [pixels(event) for event in events] == [[], [], [], [(3, 3, 0)], [(0, 4, 0)],
                                                   [], [(2, 6, 0)], [], [(0, 8, 0)]]

    # The second rise's ring edge lies 8.25 ns after the clk_bx edge, so the
    # model has already taken the step of crossing 148. The third lies on the
    # clk_bx edge of crossing 290, and the model has not yet taken the step
    # of crossing 268. The block can do either, so the hit is optional both ways.
    assert [optional_pixels(event) for event in events[5:]] == [[(1, 5, 0)], [], [(3, 7, 0)], []]
    assert not any(event.optional for event in events[:5])
    assert [event.cell_overflow for event in events[5:]] == [0] * 4


def test_latency_rise_flags_trigger_queued_behind_expired():
    events, state = run_case("latency_rise_queued")
    scenario = state.scenario

    # The first event's 384 hits hold the merge, so the expired triggers
    # stall in service and at the head. Expiry moves on past the trigger of
    # crossing 143, which lies after the window but waits behind them.
    assert events[0].count == 384 and events[0].latency == 20
    windows = [rise_window(scenario, 0, scenario.triggers[event.trigger]) for event in events[1:]]
    assert windows == ["flagged"] * 15 + ["kept"] * 2
    assert [event.cell_overflow for event in events] == [0] + [0b1111] * 16 + [0]
    assert [event.latency_cut for event in events] == [False] + [True] * 16 + [False]
    assert all(event.count == 0 for event in events[1:17])
    assert pixels(events[17]) == [(3, 17, 0)]

    # without the first event's hits nothing stalls, and the same trigger keeps its hit
    scenario = model.load_scenario(CASES / "latency_rise_queued.json")
    scenario.pulses = [pulse for pulse in scenario.pulses if pulse[1] > 50]
    events, _ = model.run(scenario)
    for event in events[1:]:
        assert_window(scenario, 0, event)
    assert [event.latency_cut for event in events] == [False] + [True] * 15 + [False] * 2
    assert [pixels(event) for event in events[16:]] == [[(3, 16, 0)], [(3, 17, 0)]]


def test_latency_fall_loses_nothing():
    events, _ = run_case("latency_fall")

    # The trigger of crossing 99 is captured 8.25 ns before the ring edge and
    # served with latency 60. It holds expiry below its own crossing, so the
    # fall does not expire it while it waits.
    assert [event.latency for event in events] == [60, 60] + [20] * 5
    assert [event.cell_overflow_may for event in events] == [0] * 7
    assert not any(event.latency_cut or event.latency_cut_may for event in events)
    assert [pixels(event) for event in events] == [[(2, row, 0)] for row in range(7)]


def test_latency_rise_during_service():
    events, state = run_case("latency_rise_in_service")

    # The trigger in service keeps latency 20 and holds expiry below crossing
    # 80. Those of crossings 104 and 108 wait in the FIFO at the change.
    assert (events[0].latency, events[0].count, events[0].cell_overflow) == (20, 128, 0)
    assert [event.latency for event in events[1:]] == [60] * 5
    windows = [assert_window(state.scenario, 0, event) for event in events[1:]]
    assert windows == ["flagged"] * 4 + ["kept"]
    assert [event.cell_overflow for event in events] == [0] + [0b1111] * 4 + [0]
    assert pixels(events[5]) == [(1, 5, 0)]


def test_latency_rise_across_restart():
    events, _ = run_case("latency_rise_flush")

    # The copy lands in the crossing-domain reset, and the restart sets
    # expiry from latency 60. The restart's record, not the cut, flags the
    # events that ask for flushed crossings.
    assert [event.latency for event in events] == [20] + [60] * 4
    assert [event.timing_reset for event in events] == [True] + [False] * 4
    assert [event.number for event in events] == [0, 0, 1, 2, 3]
    assert not any(event.latency_cut or event.latency_cut_may for event in events)
    assert [event.cell_overflow for event in events] == [0, 0b1111, 0b1111, 0b1111, 0]
    assert pixels(events[4]) == [(3, 2, 0)]

    # without the reset the same triggers have expired
    scenario = model.load_scenario(CASES / "latency_rise_flush.json")
    scenario.resets = []
    events, _ = model.run(scenario)
    windows = [assert_window(scenario, 0, event) for event in events[1:]]
    assert windows == ["flagged"] * 3 + ["kept"]
    assert [event.latency_cut for event in events] == [False] + [True] * 3 + [False]
    assert pixels(events[4]) == [(3, 2, 0)]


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
