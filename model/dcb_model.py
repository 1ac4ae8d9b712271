import json
import math
from dataclasses import dataclass, field

# SPECIFICATION FIGURES
CROSSING_NS = 25.0
CORE_NS = 7.272

PIXELS = 512
COLUMNS = 4
PAIRS_PER_COLUMN = 64
HIT_SLOTS = 2
FIFO_DEPTH = 16
QUEUE_WORDS = 512
OUT_BUFFER_BEATS = 512
LATENCY_RESET = 20
LATENCY_MIN = 17
LATENCY_MAX = 200
OVERRUN_GUARD = 240
REFUSED_MAX = 255
TOT_MAX = 15

# Stamp of a rising edge by its delay after the last clk_bx edge: the
# previous count below 6.5 ns, either count up to 15.5 ns, the current count
# after that.
STAMP_EARLY_NS = 6.5
STAMP_LATE_NS = 15.5

# Internal delays of the nominal schedule, in core cycles. The port rules do
# not depend on them, only the timing of a result that sits near a boundary.
FIFO_SYNC_CYCLES = 3
MATCH_CYCLES = 3
STATUS_DEPTH = 8

# A trigger served this many cycles after the cycle of a load's ring edge
# takes the loaded configuration. Trigger control takes the latency at the
# fourth core edge after the ring edge, and the nominal schedule serves a
# trigger one cycle after the block would pop it.
SERVICE_COPY_CYCLES = 5

# Decisions closer than these to a read-out or an expiry of the nominal
# schedule are left open: a hit so placed may be stored or dropped.
READ_SLACK_CYCLES = 48
EXPIRY_SLACK = 4


# CONFIGURATION
@dataclass(frozen=True)
class Config:
    mask: frozenset = frozenset()
    latency: int = LATENCY_RESET
    enable: int = 0b1111

    @property
    def active_latency(self):
        return min(max(self.latency, LATENCY_MIN), LATENCY_MAX)

    def blocks(self, pixel):
        return pixel in self.mask or not (self.enable >> (pixel // 128)) & 1


RESET_CONFIG = Config()


def pixel_index(column, row, side):
    return 128 * column + 2 * row + side


def pixel_fields(pixel):
    return pixel // 128, (pixel % 128) // 2, pixel % 2


# SCENARIO
@dataclass
class Scenario:
    """Times are in crossings. Crossing c runs from c to c + 1, and the
    crossing counter shows c in it (epoch 0 starts at time 0). A trigger
    given as c holds trig_i high through crossing c, so the edge at c + 1
    samples it."""
    pulses: list = field(default_factory=list)      # (pixel, rise, fall)
    triggers: list = field(default_factory=list)    # crossing index
    loads: list = field(default_factory=list)       # (time, Config)
    resets: list = field(default_factory=list)      # (domain, start, end)
    ready_low: list = field(default_factory=list)   # (start, end)
    end: float = 0.0


# RESULTS
@dataclass
class Hit:
    column: int
    row: int
    side: int
    tot: frozenset          # allowed ToT values
    pulse: int              # index into Scenario.pulses


@dataclass
class Event:
    number: int
    timestamp: int
    latency: int
    refused: int
    timing_reset: bool
    overrun: bool
    hits: list              # hits that must appear, in delivery order
    optional: list          # hits that may appear or not
    queue_overflow: int
    cell_overflow: int
    cell_overflow_may: int
    trigger: int            # index into Scenario.triggers
    delivered_ns: float = 0.0
    ts_abs: int = 0
    epoch: int = 0
    latency_cut: bool = False
    latency_cut_may: bool = False

    @property
    def count(self):
        return len(self.hits) + len(self.optional)


def tot_allowed(rise, fall):
    length = fall - rise
    low = max(0, math.floor(length) - 1)
    high = math.ceil(length)
    return frozenset(min(value, TOT_MAX) for value in range(low, high + 1))


def stamp_candidates(time_ns):
    """Counts that a rising edge at time_ns may be stamped with, as offsets
    from the crossing in which it arrives."""
    phase = time_ns % CROSSING_NS
    if phase < STAMP_EARLY_NS:
        return (-1,)
    if phase < STAMP_LATE_NS:
        return (-1, 0)
    return (0,)


# MODEL
class _Slot:
    def __init__(self):
        self.free = True
        self.open = False
        self.matched = False
        self.freed_by = None    # ("read", pulse) or ("expire", time_ns)

    def take(self, pulse, pixel, stamp):
        self.free = False
        self.open = True
        self.matched = False
        self.pulse = pulse
        self.pixel = pixel
        self.stamp = stamp
        self.tot = 0


class _Entry:
    def __init__(self, number, raw, epoch, refused, overrun, trigger, captured_ns):
        self.number = number
        self.raw = raw
        self.epoch = epoch
        self.refused = refused
        self.overrun = overrun
        self.trigger = trigger
        self.captured_ns = captured_ns


class DcbModel:
    """Cycle-stepped model of what the ports show. Buffers have their stated
    sizes. What the ports leave free (pipeline depths, the status queue
    depth) takes the nominal values above. An event is merged only once every
    column has ended it, so its columns come in the exact round-robin order."""

    def __init__(self, scenario, core_ns=CORE_NS):
        self.scenario = scenario
        self.core_ns = core_ns
        self.events = []
        self.drops = [[] for _ in range(COLUMNS)]   # (time_ns, stamp, epoch)
        self.restarts = []
        self.now = 0.0
        self.beat_ns = {}            # pulse: time its hit beat left
        self.store_depends = {}      # pulse: read-out pulse, or None when unsure
        self.unsure_drops = []       # (pulse, stamp, epoch)
        self.unsure_cuts = {}        # id(event): pulses freed by the racing step

    # TIME HELPERS
    def _in_reset(self, domain, time_ns):
        for name, start, end in self.scenario.resets:
            if name == domain and start * CROSSING_NS <= time_ns < end * CROSSING_NS:
                return True
        return False

    def _ready(self, time_ns):
        for start, end in self.scenario.ready_low:
            if start * CROSSING_NS <= time_ns < end * CROSSING_NS:
                return False
        return True

    # RUN
    def run(self):
        sc = self.scenario
        step = self.core_ns
        cycles = int(sc.end * CROSSING_NS / step) + 1

        pixel_edges = []
        for index, (pixel, rise, fall) in enumerate(sc.pulses):
            pixel_edges.append((rise * CROSSING_NS, 1, index))
            pixel_edges.append((fall * CROSSING_NS, 0, index))
        pixel_edges.sort()
        trigger_edges = sorted((c + 1, i) for i, c in enumerate(sc.triggers))
        loads = sorted(sc.loads, key=lambda item: item[0])

        self.config = RESET_CONFIG
        self.service_config = RESET_CONFIG
        self.service_loads = []      # (cycle, config)
        self._clear_core()
        self.epoch = 0
        self.epoch_base = 0
        self.counter_held = False
        self.count = 0
        self.number = 0
        self.refused = 0
        self.core_reset = False

        pixel_pos = 0
        trigger_pos = 0
        load_pos = 0
        next_edge = 1
        bx_reset_before = False

        for cycle in range(cycles):
            now = cycle * step
            self.now = now
            self.cycle = cycle
            core_reset = self._in_reset("core", now)
            bx_reset = self._in_reset("bx", now)

            # core reset
            if core_reset:
                self._clear_core()
                self.config = RESET_CONFIG
                self.service_config = RESET_CONFIG
                self.service_loads = []
            elif self.core_reset:
                self._restart()
            self.core_reset = core_reset

            # crossing domain reset
            if bx_reset and not bx_reset_before:
                self.counter_held = True
                self.count = 0
                self.number = 0
                self.refused = 0
                self.epoch += 1
                if not core_reset:
                    # the trigger in service completes before the hits go
                    self.flush = True
                    if self.service is None:
                        self._drop_all()
                    else:
                        self.service["drop_after"] = True
            bx_reset_before = bx_reset

            # clk_bx, ring and pixel edges, in time order
            while True:
                edge_ns = next_edge * CROSSING_NS
                pixel_ns = pixel_edges[pixel_pos][0] if pixel_pos < len(pixel_edges) else math.inf
                load_ns = loads[load_pos][0] * CROSSING_NS if load_pos < len(loads) else math.inf
                if load_ns <= now and load_ns < edge_ns and load_ns < pixel_ns:
                    config = loads[load_pos][1]
                    load_pos += 1
                    if not core_reset and not self._in_reset("ring", load_ns):
                        self._copy(config)
                    continue
                if pixel_ns <= now and pixel_ns < edge_ns:
                    time_ns, rising, index = pixel_edges[pixel_pos]
                    pixel_pos += 1
                    if core_reset:
                        continue
                    if rising:
                        self._rise(index, time_ns)
                    else:
                        self._fall(index)
                    continue
                if edge_ns > now:
                    break
                edge = next_edge
                next_edge += 1
                if self.counter_held and not bx_reset:
                    self.counter_held = False
                    self.epoch_base = edge + 1
                raw = self._shown(edge - 1)
                if not self.counter_held:
                    self.count = self._shown(edge)
                    self._tick()
                while trigger_pos < len(trigger_edges) and trigger_edges[trigger_pos][0] <= edge:
                    if trigger_edges[trigger_pos][0] == edge:
                        self._capture(trigger_edges[trigger_pos][1], raw, bx_reset,
                                      core_reset, edge * CROSSING_NS)
                    trigger_pos += 1

            if core_reset:
                continue

            # loads as trigger control sees them
            while self.service_loads and self.service_loads[0][0] <= cycle:
                self.service_config = self.service_loads.pop(0)[1]

            self._serve(now)
            self._expire()
            self._overrun_check()
            self._merge()
            if self._ready(now) and self.out_buffer:
                self._deliver(self.out_buffer.pop(0), now)

        self._judge_margins()
        return self.events

    # The nominal schedule serves triggers sooner than the block may. A hit
    # that took a slot freed by a read-out whose beat left after the hit, or
    # freed by expiry just before it, is optional, and so is a dropped hit
    # that a slower read-out or expiry would have let in.
    def _judge_margins(self):
        core = self.core_ns
        for event in self.events:
            required = []
            for hit in event.hits:
                rise_ns = self.scenario.pulses[hit.pulse][1] * CROSSING_NS
                if hit.pulse in self.store_depends:
                    source = self.store_depends[hit.pulse]
                    if source is None or self.beat_ns.get(source, math.inf) > rise_ns - READ_SLACK_CYCLES * core:
                        event.optional.append(hit)
                        continue
                required.append(hit)
            event.hits = required

            # the crossing whose expiry raced a latency rise
            if event.latency_cut_may:
                event.optional.extend(event.hits)
                event.hits = []
                for index in self.unsure_cuts[id(event)]:
                    pixel, rise, fall = self.scenario.pulses[index]
                    column, row, side = pixel_fields(pixel)
                    event.optional.append(Hit(column, row, side, tot_allowed(rise, fall), index))
            if event.timing_reset or event.overrun:
                continue
            for index, stamp, epoch in self.unsure_drops:
                if stamp == event.ts_abs and epoch == event.epoch:
                    pixel, rise, fall = self.scenario.pulses[index]
                    column, row, side = pixel_fields(pixel)
                    event.optional.append(Hit(column, row, side, tot_allowed(rise, fall), index))

    def _clear_core(self):
        self.slots = [[_Slot() for _ in range(HIT_SLOTS)] for _ in range(PIXELS // 2)]
        self.open_slots = {}
        self.fifo = []
        self.service = None
        self.queues = [[] for _ in range(COLUMNS)]
        self.status = [[] for _ in range(COLUMNS)]
        self.headers = []
        self.out_buffer = []
        self.merge = None
        self.merge_last = 0      # column that gave the last hit word
        self.held = []           # a word waiting for the second half of its beat
        self.flush = False
        self.overrun = False
        self.expiry = None
        self.last_step = (None, [])  # expiry timestamp of the last step, pulses it freed
        self.race = None             # (timestamp, epoch) whose step raced a latency rise
        self.cov_kept = [None] * COLUMNS
        self.restart_count = None

    # CONFIGURATION LOAD
    # The block's expiry sees a crossing four core edges after its clk_bx edge
    # (Gray synchroniser, count register, lag), and a loaded latency four core
    # edges after the ring edge that samples ring_load_i (request synchroniser,
    # copy cycle, latency register). The model's count moves at the clk_bx
    # edge itself, so expiry and the cells take the load at the ring edge.
    # The service runs on the block's schedule and takes it later.
    def _copy(self, config):
        old = self.config.active_latency
        self.config = config
        self.service_loads.append((self.cycle + SERVICE_COPY_CYCLES, config))
        self.race = None

        # Whether the block took the step of count - old - 2 before a rise
        # depends on where the core clock's edges fall between the clk_bx edge
        # and the ring edge, so a trigger of that crossing may be flagged or not.
        crossing = self.count - old - 2
        if config.active_latency > old and self.expiry is not None and self.expiry >= crossing - 1 \
                and not self.flush and not self.counter_held:
            self.race = (crossing, self.epoch)

    # COUNTER AND CELLS
    def _shown(self, edge):
        if self.counter_held or edge < self.epoch_base:
            return 0
        return edge - self.epoch_base

    def _tick(self):
        for pair, slot_index in list(self.open_slots.values()):
            slot = self.slots[pair][slot_index]
            slot.tot += 1
            if slot.tot >= TOT_MAX:
                self._close(slot)

    def _close(self, slot):
        slot.open = False
        self.open_slots.pop(slot.pulse, None)

    def _rise(self, index, time_ns):
        pixel = self.scenario.pulses[index][0]
        column = pixel // 128
        pair = pixel // 2
        if self.config.blocks(pixel) or self.flush:
            return
        free = [i for i, slot in enumerate(self.slots[pair]) if slot.free]
        stamp = self._stamp(time_ns)
        if self.overrun or not free:
            self.cov_kept[column] = stamp
            self.drops[column].append((time_ns, stamp, self.epoch))
            if not self.overrun and any(self._may_free_soon(slot) for slot in self.slots[pair]):
                self.unsure_drops.append((index, stamp, self.epoch))
            return
        slot = self.slots[pair][free[0]]
        if slot.freed_by is not None:
            how, value = slot.freed_by
            if how == "read":
                self.store_depends[index] = value
            elif time_ns - value < (EXPIRY_SLACK + 2) * CROSSING_NS:
                self.store_depends[index] = None
        slot.take(index, pixel, stamp)
        self.open_slots[index] = (pair, free[0])

    def _may_free_soon(self, slot):
        # a slot that the block may already have freed, read out or expired
        if slot.matched:
            return True
        latency = self.config.active_latency
        return not slot.open and slot.stamp + latency + 2 + EXPIRY_SLACK >= self.count

    def _stamp(self, time_ns):
        offsets = stamp_candidates(time_ns)
        return self.count + offsets[0] if len(offsets) == 1 else self.count

    def _fall(self, index):
        if index in self.open_slots:
            pair, slot_index = self.open_slots[index]
            self._close(self.slots[pair][slot_index])

    def _drop_all(self):
        for pair in self.slots:
            for slot in pair:
                slot.free = True
                slot.open = False
                slot.matched = False
        self.open_slots.clear()

    # TRIGGER CAPTURE
    def _capture(self, trigger, raw, bx_reset, core_reset, time_ns):
        if bx_reset:
            return
        if core_reset or self.flush or len(self.fifo) >= FIFO_DEPTH:
            self.refused = min(self.refused + 1, REFUSED_MAX)
            return
        self.fifo.append(_Entry(self.number, raw, self.epoch, self.refused,
                                self.overrun, trigger, time_ns))
        self.number = (self.number + 1) % 65536
        self.refused = 0

    # SERVICE
    def _serve(self, now):
        if self.service is None:
            if self.flush and not self.fifo and not self._in_reset("bx", now):
                self.flush = False
                self._restart()
            if not self.fifo:
                return
            entry = self.fifo[0]
            if now - entry.captured_ns < FIFO_SYNC_CYCLES * self.core_ns:
                return
            self.fifo.pop(0)
            latency = self.service_config.active_latency
            timing_reset = self.flush or entry.epoch != self.epoch
            event = Event(entry.number, (entry.raw - latency) % 256, latency,
                          entry.refused, timing_reset, entry.overrun, [], [], 0, 0, 0,
                          entry.trigger, ts_abs=entry.raw - latency, epoch=entry.epoch)
            skip = timing_reset or entry.overrun
            self.service = {"event": event, "timestamp": entry.raw - latency,
                            "skip": skip, "wait": MATCH_CYCLES, "ended": [False] * COLUMNS}

            # latency cut
            # Counts are unwrapped here, so every expired trigger is flagged. The
            # block's 8-bit test can miss one that waited more than 254 crossings.
            racing = self.race == (event.ts_abs, entry.epoch) and \
                self.expiry in (event.ts_abs - 1, event.ts_abs)
            if not skip and racing:
                event.latency_cut_may = True
                step, pulses = self.last_step
                self.unsure_cuts[id(event)] = pulses if step == event.ts_abs == self.expiry else []
            elif not skip and self.expiry is not None and event.ts_abs <= self.expiry:
                event.latency_cut = True
                event.cell_overflow = (1 << COLUMNS) - 1
            self.headers.append(event)
            return

        service = self.service
        event = service["event"]
        if service["wait"] > 0:
            service["wait"] -= 1
            if service["wait"] == 0 and not service["skip"]:
                self._match(service["timestamp"])
            return

        for column in range(COLUMNS):
            if service["ended"][column]:
                continue
            slot = self._next_matched(column)
            if slot is not None:
                slot.free = True
                slot.matched = False
                slot.freed_by = ("read", slot.pulse)
                if len(self.queues[column]) >= QUEUE_WORDS:
                    event.queue_overflow |= 1 << column
                else:
                    self.queues[column].append((event, slot.pulse))
                continue
            if len(self.status[column]) < STATUS_DEPTH:
                if self.cov_kept[column] is not None or self.restart_count is not None:
                    event.cell_overflow |= 1 << column
                self.status[column].append(event)
                service["ended"][column] = True
        if all(service["ended"]):
            self.service = None
            if service.get("drop_after"):
                self._drop_all()

    def _match(self, timestamp):
        for pair in self.slots:
            for slot in pair:
                if slot.free or slot.open or slot.matched:
                    continue
                if slot.stamp == timestamp and not self.service_config.blocks(slot.pixel):
                    slot.matched = True

    def _next_matched(self, column):
        for pair in self.slots[column * PAIRS_PER_COLUMN:(column + 1) * PAIRS_PER_COLUMN]:
            matched = [slot for slot in pair if not slot.free and slot.matched]
            if matched:
                return min(matched, key=lambda slot: slot.pixel)
        return None

    # EXPIRY AND OVERRUN
    def _restart(self):
        for pair in self.slots:
            for slot in pair:
                if not slot.free:
                    slot.free = True
                    slot.open = False
                    slot.matched = False
                slot.freed_by = None
        self.open_slots.clear()
        self.expiry = self.count - self.config.active_latency - 2
        self.race = None
        self.overrun = False
        # a trigger served now may name a crossing whose hits were dropped
        self.restart_count = self.count
        self.restarts.append(self.now)

    def _expire(self):
        if self.expiry is None:
            self.expiry = self.count - self.config.active_latency - 2
        latency = self.config.active_latency
        if self.expiry >= self.count - latency - 2:
            return

        # Only the FIFO head and the trigger in service hold expiry. After a
        # latency rise it therefore moves on past triggers queued behind an
        # expired head, as the block does. The head holds at the timestamp it
        # will be served with, which lags a load by the service's delay.
        held = []
        if self.fifo and self.fifo[0].epoch == self.epoch:
            held.append(self.fifo[0].raw - self.service_config.active_latency)
        if self.service is not None:
            held.append(self.service["timestamp"])
        if self.expiry + 1 in held:
            return
        self.expiry += 1
        freed = []
        for pair in self.slots:
            for slot in pair:
                if not slot.free and not slot.open and not slot.matched \
                        and slot.stamp == self.expiry:
                    slot.free = True
                    slot.freed_by = ("expire", self.now)
                    freed.append(slot.pulse)
        self.last_step = (self.expiry, freed)
        for column in range(COLUMNS):
            if self.cov_kept[column] == self.expiry:
                self.cov_kept[column] = None
        if self.restart_count is not None and self.expiry >= self.restart_count:
            self.restart_count = None

    def _overrun_check(self):
        if self.overrun:
            if not self.fifo and self.service is None:
                self._restart()
        elif self.count - self.expiry > OVERRUN_GUARD:
            self.overrun = True

    # MERGE AND OUTPUT
    def _merge(self):
        if len(self.out_buffer) >= OUT_BUFFER_BEATS:
            return
        if self.merge is None:
            if not self.headers:
                return
            event = self.headers[0]
            if not all(self.status[c] and self.status[c][0] is event for c in range(COLUMNS)):
                return
            self.headers.pop(0)
            for column in range(COLUMNS):
                self.status[column].pop(0)
            self.out_buffer.append(("header", event, []))
            self.merge = event
            return
        event = self.merge
        column = self._next_column(event)
        if column is not None:
            queue = self.queues[column]
            for _ in range(2 if len(queue) > 1 and queue[1][0] is event else 1):
                self.held.append(queue.pop(0)[1])
            self.merge_last = column
            if len(self.held) >= 2:
                self.out_buffer.append(("hits", event, self.held[:2]))
                self.held = self.held[2:]
            return
        if self.held:
            self.out_buffer.append(("hits", event, self.held))
            self.held = []
            return
        self.out_buffer.append(("trailer", event, []))
        self.merge = None

    # Round-robin from the column after the one served last, two words at a
    # time, one when only one is left.
    def _next_column(self, event):
        for step in range(1, COLUMNS + 1):
            column = (self.merge_last + step) % COLUMNS
            queue = self.queues[column]
            if queue and queue[0][0] is event:
                return column
        return None

    def _deliver(self, beat, now):
        kind, event, pulses = beat
        for index in pulses:
            self.beat_ns[index] = now
            pixel, rise, fall = self.scenario.pulses[index]
            column, row, side = pixel_fields(pixel)
            hit = Hit(column, row, side, tot_allowed(rise, fall), index)
            if len(stamp_candidates(rise * CROSSING_NS)) > 1:
                event.optional.append(hit)
            else:
                event.hits.append(hit)
        if kind == "trailer":
            event.delivered_ns = now
            event.cell_overflow_may = event.cell_overflow | self._recent_drops(now)
            if event.latency_cut_may:
                event.cell_overflow_may = (1 << COLUMNS) - 1
            self.events.append(event)

    def _recent_drops(self, now):
        # The cell overflow bit may stay set on later events until expiry
        # passes the dropped timestamp. We allow it for 512 crossings, and on
        # all columns for 256 crossings after a restart.
        bits = 0
        for time_ns in self.restarts:
            if now - 256 * CROSSING_NS <= time_ns <= now:
                bits = (1 << COLUMNS) - 1
        for column in range(COLUMNS):
            for time_ns, stamp, epoch in self.drops[column]:
                if now - 512 * CROSSING_NS <= time_ns <= now:
                    bits |= 1 << column
        return bits


def load_scenario(path):
    with open(path) as handle:
        data = json.load(handle)
    pulses = [tuple(item) for item in data.get("pulses", [])]
    for block in data.get("pulse_blocks", []):
        for pixel in block["pixels"]:
            pulses.append((pixel, block["rise"], block["fall"]))
    loads = []
    for item in data.get("loads", []):
        config = Config(frozenset(item.get("mask", [])), item.get("latency", LATENCY_RESET),
                        item.get("enable", 0b1111))
        loads.append((item["time"], config))
    return Scenario(pulses, list(data.get("triggers", [])), loads,
                    [tuple(item) for item in data.get("resets", [])],
                    [tuple(item) for item in data.get("ready_low", [])], data["end"])


def run(scenario, core_ns=CORE_NS):
    model = DcbModel(scenario, core_ns)
    return model.run(), model
