# Tile prescheduler reference model

import argparse
import sys
from dataclasses import dataclass, field

LEAD = 2
WINDOW_ENTRIES = 32
PAYLOAD_PAIRS = 64
TAGS = 32
ENGINE_DELAY = 5
RESET_LATENCY = 0x20181008
DEFAULT_DEPTH = 48
BLOCK_ID = 0x4D495132


def field_bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def row_bank(row):
    return row >> 8


def latency_of(latency, latency_class):
    return field_bits(latency, 8 * latency_class + 7, 8 * latency_class)


@dataclass
class MicroOp:
    seq: int
    beat: int
    lane: int
    bits: int
    is_fill: bool
    row: int
    accumulator: int
    duration: int
    tag: int
    latency_class: int
    intake: int = None
    predicted: int = None
    deps: list = field(default_factory=list)
    producer: object = None
    written: int = None
    picked: int = None
    selections: list = field(default_factory=list)
    bound: int = 0
    booked: int = None
    start: int = None
    finish: int = None
    issue_cycle: int = None

    @property
    def bank(self):
        return row_bank(self.row)


def decode(bits, seq, beat, lane):
    is_fill = bool(bits & 1)
    return MicroOp(
        seq=seq,
        beat=beat,
        lane=lane,
        bits=bits,
        is_fill=is_fill,
        row=field_bits(bits, 10, 1),
        accumulator=field_bits(bits, 12, 11),
        duration=1 if is_fill else field_bits(bits, 14, 13) + 1,
        tag=field_bits(bits, 19, 15),
        latency_class=field_bits(bits, 12, 11),
    )


def mopa_bits(row, accumulator, duration, engine=0):
    return (engine << 15) | ((duration - 1) << 13) | (accumulator << 11) | (row << 1)


def fill_bits(row, tag, latency_class, ignored=0):
    ignored_low = ignored & 0x3
    ignored_high = ignored >> 2
    return ((ignored_high << 20) | (tag << 15) | (ignored_low << 13) | (latency_class << 11)
            | (row << 1) | 1)


@dataclass
class Beat:
    cycle: int
    mask: int
    uops: tuple


@dataclass
class Segment:
    name: str
    latency: int = RESET_LATENCY
    start: str = "idle"
    beats: list = field(default_factory=list)
    landings: list = field(default_factory=list)
    window: tuple = None
    core_reset: tuple = None
    fabric_reset: tuple = None


@dataclass
class Result:
    accepts: list
    engines: list
    releases: list
    uops: list
    first_try: dict
    holds: list
    dropped: list
    ready: list
    credits: list
    rows: dict
    cycles: int


@dataclass
class Slot:
    lanes: list = field(default_factory=lambda: [None, None])
    fill: object = None
    banks: set = field(default_factory=set)
    accumulators: set = field(default_factory=set)


class Simulator:

    def __init__(self, segment, depth=DEFAULT_DEPTH, rows=None, planned_holds=None):
        self.segment = segment
        self.depth = depth
        self.planned_holds = planned_holds
        self.rows = dict(rows or {})
        self.row_writer = {}

        self.beats = segment.beats
        self.landings = {}
        for cycle, tag, data in [] if planned_holds is not None else segment.landings:
            assert cycle not in self.landings, f"two landings in cycle {cycle}"
            self.landings[cycle] = (tag, data)
        self.reset_cycle = segment.core_reset[0] if segment.core_reset else None

        self.time = 0
        self.ready = True
        self.next_beat = 0
        self.offer_from = self.beats[0].cycle if self.beats else 0
        self.accepted = {}
        self.window = []
        self.picks = [None, None]
        self.calendar = {}
        self.landing = [None] * TAGS
        self.entries_free = WINDOW_ENTRIES
        self.pairs_free = PAYLOAD_PAIRS
        self.held_credit = True
        self.pair_waits = []
        self.beat_mopas = {}
        self.uops = []

        self.last_fill = {}
        self.row_ops = {}
        self.last_mopa = {}

        self.accepts = []
        self.engines = []
        self.releases = []
        self.first_try = {}
        self.holds = []
        self.dropped = []
        self.ready_trace = []
        self.credit_trace = []

    # Slot issue condition

    def can_issue(self, slot_time, cycle):
        slot = self.calendar.get(slot_time)
        if slot is None or slot.fill is None:
            return True
        # The case generator runs with planned holds per FILL and no landings, then places the
        # landings to match.
        if self.planned_holds is not None:
            hold = self.planned_holds.get((slot.fill.beat, slot.fill.lane), 0)
            return cycle >= self.first_try.get(slot_time, cycle) + hold
        entry = self.landing[slot.fill.tag]
        return entry is not None and entry[0] <= cycle - 2

    # Dependencies in program order

    # The list of a row restarts at each FILL. Older micro-ops of the row are already waits of
    # that FILL, so they are booked before it and finish no later than its Start.
    def fill_dependencies(self, op):
        deps = list(self.row_ops.get(op.row, []))
        self.row_ops[op.row] = [op]
        self.last_fill[op.row] = op
        return deps

    def mopa_dependencies(self, op):
        deps = []
        producer = self.last_fill.get(op.row)
        if producer is not None:
            deps.append(producer)
        op.producer = producer
        predecessor = self.last_mopa.get(op.accumulator)
        if predecessor is not None:
            deps.append(predecessor)
        self.last_mopa[op.accumulator] = op
        self.row_ops.setdefault(op.row, []).append(op)
        return deps

    # Window write

    def write_window(self, time):
        for op in self.accepted.pop(time - 2, []):
            op.deps = self.fill_dependencies(op) if op.is_fill else self.mopa_dependencies(op)
            op.written = time
            self.window.append(op)
        assert len(self.window) <= WINDOW_ENTRIES, f"window overflow at schedule time {time}"

    # Selection

    def eligible(self, op, time):
        if op.written >= time or op.picked == time - 1:
            return False
        bound = op.predicted if op.is_fill else 0
        for dep in op.deps:
            if dep.booked is None or dep.booked >= time:
                return False
            bound = max(bound, dep.finish)
        op.bound = bound
        return bound <= time + self.depth

    def select(self, time):
        picks = [None, None]
        for op in self.window:
            if picks[op.lane] is None and self.eligible(op, time):
                picks[op.lane] = op
                op.picked = time
                op.selections.append(time)
        self.picks = picks

    # Booking

    def slot_free(self, slot, op):
        if slot is None:
            return True
        if op.bank in slot.banks:
            return False
        if op.is_fill:
            return slot.fill is None
        return slot.lanes[op.lane] is None

    def book(self, op, time):
        first = max(op.bound, time + LEAD)
        for start in range(first, time + self.depth):
            if not self.slot_free(self.calendar.get(start), op):
                continue
            slot = self.calendar.setdefault(start, Slot())
            assert op.bank not in slot.banks, f"tile bank {op.bank} booked twice at slot {start}"
            slot.banks.add(op.bank)
            if op.is_fill:
                assert slot.fill is None, f"two FILLs at slot {start}"
                slot.fill = op
            else:
                assert slot.lanes[op.lane] is None, f"two MOPAs on lane {op.lane} at slot {start}"
                slot.lanes[op.lane] = op
                self.mark_accumulator(op, start)
            op.start = start
            op.finish = start + op.duration
            op.booked = time
            return True
        return False

    def mark_accumulator(self, op, start):
        for offset in range(op.duration):
            slot = self.calendar.setdefault(start + offset, Slot())
            assert op.accumulator not in slot.accumulators, (
                f"accumulator bank {op.accumulator} double booked at slot {start + offset}")
            slot.accumulators.add(op.accumulator)

    def book_picks(self, time):
        booked = 0
        for op in self.picks:
            if op is not None and self.book(op, time):
                self.window.remove(op)
                booked += 1
        self.picks = [None, None]
        return booked

    # Slot issue

    def issue(self, cycle):
        slot = self.calendar.pop(self.time, None)
        if slot is None:
            return
        accesses = [op.bank for op in slot.lanes if op is not None]
        if slot.fill is not None:
            accesses.append(slot.fill.bank)
        assert len(accesses) == len(set(accesses)), f"tile bank accessed twice at slot {self.time}"

        for lane, op in enumerate(slot.lanes):
            if op is None:
                continue
            assert op.lane == lane
            assert self.row_writer.get(op.row) is op.producer, (
                f"MOPA {op.seq} at slot {self.time} reads row {op.row:#x} written by "
                f"{getattr(self.row_writer.get(op.row), 'seq', None)}, producer is "
                f"{getattr(op.producer, 'seq', None)}")
            op.issue_cycle = cycle
            self.engines.append((cycle + ENGINE_DELAY, lane, cycle, op.bits, self.rows.get(op.row)))
            self.beat_mopas[op.beat] -= 1
            if self.beat_mopas[op.beat] == 0:
                self.pair_waits.append(2)

        op = slot.fill
        if op is not None:
            entry = self.landing[op.tag]
            if self.planned_holds is not None and entry is None:
                entry = (cycle - 2, None)
            assert entry is not None and entry[0] <= cycle - 2
            self.landing[op.tag] = None
            self.rows[op.row] = entry[1]
            self.row_writer[op.row] = op
            op.issue_cycle = cycle
            self.releases.append((cycle + 1, op.tag))

    # Rename link

    def accept(self, cycle):
        if not self.ready or self.next_beat >= len(self.beats) or self.offer_from > cycle:
            return 0
        index = self.next_beat
        beat = self.beats[index]
        assert beat.mask in (1, 2, 3)
        self.accepts.append((index, cycle))
        ops = []
        for lane in range(2):
            if beat.mask >> lane & 1:
                op = decode(beat.uops[lane], len(self.uops), index, lane)
                op.intake = self.time
                if op.is_fill:
                    op.predicted = self.time + latency_of(self.segment.latency, op.latency_class)
                self.uops.append(op)
                ops.append(op)
        self.accepted[self.time] = ops
        self.beat_mopas[index] = sum(1 for op in ops if not op.is_fill)
        self.next_beat += 1
        if self.next_beat < len(self.beats):
            self.offer_from = max(self.beats[self.next_beat].cycle, cycle + 1)
        return len(ops)

    def busy(self):
        return (self.next_beat < len(self.beats) or self.accepted or self.window
                or self.calendar or any(self.picks))

    def run(self):
        last_input = max([b.cycle for b in self.beats] + list(self.landings) + [0])
        cycle = 0
        while True:
            if self.reset_cycle is not None and cycle >= self.reset_cycle:
                break
            if not self.busy() and cycle > last_input:
                break
            if cycle > last_input + 20000:
                raise RuntimeError(f"segment {self.segment.name}: no progress by cycle {cycle}")
            self.step(cycle)
            cycle += 1

        if self.reset_cycle is not None:
            self.engines = [e for e in self.engines if e[0] < self.reset_cycle]
            self.releases = [r for r in self.releases if r[0] < self.reset_cycle]
        else:
            self.check_rules()
        return Result(self.accepts, self.engines, self.releases, self.uops, self.first_try, self.holds,
                      self.dropped, self.ready_trace, self.credit_trace, self.rows, cycle)

    def step(self, cycle):
        self.first_try.setdefault(self.time, cycle)
        run = self.can_issue(self.time, cycle)
        self.ready_trace.append(self.ready)
        self.credit_trace.append((self.entries_free, self.pairs_free))

        # Land load data
        landing = self.landings.get(cycle)
        if landing is not None:
            tag, data = landing
            if self.landing[tag] is None:
                self.landing[tag] = (cycle, data)
            else:
                self.dropped.append((cycle, tag))

        # Advance the schedule
        booked = 0
        if run:
            waits = []
            for remaining in self.pair_waits:
                if remaining == 1:
                    self.pairs_free += 1
                else:
                    waits.append(remaining - 1)
            self.pair_waits = waits

            self.issue(cycle)
            booked = self.book_picks(self.time)

            # Free the pair of a beat without a MOPA after its window write
            written = {op.beat for op in self.accepted.get(self.time - 2, [])}
            self.write_window(self.time)
            for beat in written:
                if self.beat_mopas[beat] == 0:
                    self.pair_waits.append(1)

            self.select(self.time)
        else:
            assert not self.ready, f"rename_ready high in hold cycle {cycle}"
            self.holds.append(cycle)

        lanes = self.accept(cycle)
        if run:
            self.time += 1

        # Load rename_ready for the next cycle
        # Credits count in run cycles: a hold cycle loads rename_ready from the credit condition of the last run cycle.
        hold_next = not self.can_issue(self.time, cycle + 1)
        taken_pair = 1 if lanes else 0
        if run:
            self.held_credit = self.entries_free - lanes >= 2 and self.pairs_free - taken_pair >= 1
        self.ready = not hold_next and self.held_credit
        self.entries_free += booked - lanes
        self.pairs_free -= taken_pair
        assert 0 <= self.entries_free <= WINDOW_ENTRIES
        assert 0 <= self.pairs_free <= PAYLOAD_PAIRS

    # Rules over the whole segment

    def check_rules(self):
        by_row = {}
        for op in self.uops:
            by_row.setdefault(op.row, []).append(op)
            if op.start is None:
                raise AssertionError(f"micro-op {op.seq} never booked")
        for ops in by_row.values():
            latest = None
            for op in ops:
                if op.is_fill and latest is not None:
                    assert op.start >= latest, (
                        f"FILL {op.seq} starts at {op.start} before an older finish at {latest}")
                latest = op.finish if latest is None else max(latest, op.finish)

        for bank in range(4):
            ranges = sorted((op.start, op.finish) for op in self.uops
                            if not op.is_fill and op.accumulator == bank)
            for (_, finish), (start, _) in zip(ranges, ranges[1:]):
                assert start >= finish, f"accumulator bank {bank} ranges overlap at {start}"

        for op in self.uops:
            if op.is_fill:
                assert op.start >= op.predicted
            for dep in op.deps:
                assert op.start >= dep.finish


def simulate(segment, depth=DEFAULT_DEPTH, rows=None, planned_holds=None):
    return Simulator(segment, depth, rows, planned_holds).run()


def simulate_file(segments, depth=DEFAULT_DEPTH):
    rows = {}
    results = []
    for segment in segments:
        result = simulate(segment, depth, rows)
        rows = result.rows
        results.append(result)
    return results


# Registers

ID = 0x00
CONTROL = 0x04
LATENCY = 0x08
STATUS = 0x0C
LATE_COUNT = 0x10
DUPLICATE_COUNT = 0x14
DEPTH = 0x18


def byte_lanes(address, size):
    offset = address & 3
    if size == 0:
        return 1 << offset
    if size == 1 and offset in (0, 2):
        return 0x3 << offset
    if size == 2 and offset == 0:
        return 0xF
    return 0


def merge_bytes(old, new, lanes):
    for lane in range(4):
        if lanes >> lane & 1:
            mask = 0xFF << (8 * lane)
            old = (old & ~mask) | (new & mask)
    return old


class Registers:

    def __init__(self, depth=DEFAULT_DEPTH):
        self.depth = depth
        self.reset()

    def reset(self):
        self.control = 0
        self.latency = RESET_LATENCY
        self.late = False
        self.duplicate = False
        self.late_count = 0
        self.duplicate_count = 0
        self.applied_latency = None

    def step(self, write=None, report=None):
        # Take the report's sets first, because a set wins over a W1C of the same cycle.
        late_set = duplicate_set = False
        if report is not None:
            late, duplicate, applied = report
            late_set = late != self.late_count and late != 0
            duplicate_set = duplicate != self.duplicate_count and duplicate != 0
            self.late_count, self.duplicate_count, self.applied_latency = late, duplicate, applied
        if write is not None:
            self.write(*write)
        self.late = self.late or late_set
        self.duplicate = self.duplicate or duplicate_set

    def write(self, address, size, data):
        lanes = byte_lanes(address, size)
        word = address & 0xFC
        if word == CONTROL and lanes & 1:
            self.control = data & 0x3
        elif word == LATENCY:
            self.latency = merge_bytes(self.latency, data, lanes)
        elif word == STATUS and lanes & 1:
            self.late = self.late and not data & 0x2
            self.duplicate = self.duplicate and not data & 0x4

    def read(self, address):
        word = address & 0xFC
        current = self.applied_latency == self.latency
        values = {
            ID: BLOCK_ID,
            CONTROL: self.control,
            LATENCY: self.latency,
            STATUS: int(current) | int(self.late) << 1 | int(self.duplicate) << 2,
            LATE_COUNT: self.late_count,
            DUPLICATE_COUNT: self.duplicate_count,
            DEPTH: self.depth,
        }
        return values.get(word, 0)

    @property
    def irq(self):
        return (self.late and self.control & 1) or (self.duplicate and self.control >> 1 & 1)


def replay_transfers(transfers, depth=DEFAULT_DEPTH):
    registers = Registers(depth)
    misses = []
    for kind, address, size, data, mask in transfers:
        if kind == "write":
            registers.step(write=(address, size, data))
        else:
            value = registers.read(address)
            if value & mask != data & mask:
                misses.append((address, size, value, data, mask))
    return misses


# Case files

def hex128(value):
    return f"{value:032x}"


def format_segment(segment, result):
    lines = [f"segment {segment.name} {segment.latency:08x} {segment.start}"]
    for beat in segment.beats:
        lines.append(f"beat {beat.cycle} {beat.mask} {hex128(beat.uops[0])} {hex128(beat.uops[1])}")
    for cycle, tag, data in sorted(segment.landings):
        lines.append(f"land {cycle} {tag} {hex128(data)}")
    if segment.window:
        lines.append(f"window {segment.window[0]} {segment.window[1]}")
    if segment.core_reset:
        lines.append(f"core_reset {segment.core_reset[0]} {segment.core_reset[1]}")
    if segment.fabric_reset:
        lines.append(f"fabric_reset {segment.fabric_reset[0]} {segment.fabric_reset[1]}")
    for index, cycle in result.accepts:
        lines.append(f"accept {index} {cycle}")
    for cycle, lane, issue, bits, operand in sorted(result.engines):
        text = "x" if operand is None else hex128(operand)
        lines.append(f"engine {cycle} {lane} {issue} {hex128(bits)} {text}")
    for cycle, tag in sorted(result.releases):
        lines.append(f"release {cycle} {tag}")
    lines.append("end")
    return lines


def format_transfer(kind, address, size, data, mask):
    if kind == "write":
        return f"ahb write {address:08x} {size} {data:08x}"
    return f"ahb read {address:08x} {size} {data:08x} {mask:08x}"


def read_transfers(path):
    transfers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != "ahb":
                continue
            try:
                kind = words[1]
                if kind == "write" and len(words) == 5:
                    transfers.append((kind, int(words[2], 16), int(words[3]), int(words[4], 16), 0))
                elif kind == "read" and len(words) == 6:
                    transfers.append((kind, int(words[2], 16), int(words[3]), int(words[4], 16),
                                      int(words[5], 16)))
                else:
                    raise ValueError(f"unknown transfer {kind}")
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: cannot parse '{line.strip()}' ({error})")
    return transfers


def read_case(path):
    segments = []
    expected = []
    segment = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            record, args = words[0], words[1:]
            try:
                if record == "segment":
                    segment = Segment(args[0], int(args[1], 16), args[2])
                    events = {"accept": [], "engine": [], "release": []}
                    segments.append(segment)
                    expected.append(events)
                elif record == "beat":
                    segment.beats.append(Beat(int(args[0]), int(args[1]),
                                              (int(args[2], 16), int(args[3], 16))))
                elif record == "land":
                    segment.landings.append((int(args[0]), int(args[1]), int(args[2], 16)))
                elif record == "window":
                    segment.window = (int(args[0]), int(args[1]))
                elif record == "core_reset":
                    segment.core_reset = (int(args[0]), int(args[1]))
                elif record == "fabric_reset":
                    segment.fabric_reset = (int(args[0]), int(args[1]))
                elif record == "accept":
                    events["accept"].append((int(args[0]), int(args[1])))
                elif record == "engine":
                    operand = None if args[4] == "x" else int(args[4], 16)
                    events["engine"].append((int(args[0]), int(args[1]), int(args[2]),
                                             int(args[3], 16), operand))
                elif record == "release":
                    events["release"].append((int(args[0]), int(args[1])))
                elif record == "end":
                    segment = None
                elif record == "ahb" and segment is None:
                    continue
                else:
                    raise ValueError(f"unknown record {record}")
            except (IndexError, ValueError, AttributeError) as error:
                raise ValueError(f"{path}:{number}: cannot parse '{line.strip()}' ({error})")
    return segments, expected


def slotted_per_cycle(segment, result):
    start, end = segment.window
    count = sum(1 for e in result.engines if start <= e[0] < end)
    count += sum(1 for r in result.releases if start <= r[0] < end)
    return count / (end - start)


def main():
    parser = argparse.ArgumentParser(description="Check case files against the reference model.")
    parser.add_argument("--depth", type=int, default=DEFAULT_DEPTH)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    failures = 0
    for path in args.cases:
        transfers = read_transfers(path)
        if transfers:
            misses = replay_transfers(transfers, args.depth)
            failures += len(misses)
            status = "agrees" if not misses else f"DIFFERS at {len(misses)} reads, first {misses[0]}"
            print(f"{path}: {len(transfers)} register transfers: {status}")
        segments, expected = read_case(path)
        results = simulate_file(segments, args.depth)
        for segment, events, result in zip(segments, expected, results):
            listed = (events["accept"], sorted(events["engine"]), sorted(events["release"]))
            modelled = (result.accepts, sorted(result.engines), sorted(result.releases))
            status = "agrees" if listed == modelled else "DIFFERS"
            failures += listed != modelled
            note = ""
            if segment.window:
                note = f", {slotted_per_cycle(segment, result):.3f} slotted per cycle"
            print(f"{path} {segment.name}: {len(result.accepts)} beats, {len(result.engines)} engine beats, "
                  f"{len(result.releases)} releases, {len(result.holds)} hold cycles{note}: {status}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
