"""Step-level reference model of the Elaenia-SEQ sequencer."""

from dataclasses import dataclass
from typing import NamedTuple

LANES = 16
LZ4 = 0
SNAPPY = 1
MAX_BLOCK = 65536
COUNTER_MASK = (1 << 48) - 1

ERRORS = ("LEAD_IN", "FIRST_WHILE_OPEN", "BLOCK_LENGTH", "NO_BLOCK", "ZERO_OFFSET")
COUNTERS = ("STEPS", "BLOCKS", "RECORDS", "LITERAL_BYTES", "MATCH_BYTES",
            "STALL_CYCLES", "PROTOCOL_ERRORS")


@dataclass(frozen=True)
class Transfer:
    """One west-port step."""
    raw: bytes = bytes(LANES)
    prop_valid: bool = False
    prop_first: bool = False
    block_bytes: int = 0
    offsets: tuple = (0,) * LANES
    lengths: tuple = (0,) * LANES


@dataclass(frozen=True)
class Record:
    literal_length: int
    match_length: int
    offset: int
    block_end: bool = False
    trailing_length: int = 0


@dataclass
class StepResult:
    records: list
    literals: bytes
    errors: frozenset
    groups: int


class Lane(NamedTuple):
    position: int
    end: int
    threshold: int
    offset: int
    enabled: bool
    zero_offset: bool


def lane_bounds(fmt, min_match, block_end, base, lengths, offsets):
    """Position, clipped end, threshold and enable of every lane of a step."""
    clip = block_end - 5 if fmt == LZ4 else block_end
    lanes = []
    for i in range(LANES):
        position = base + i
        end = min(position + lengths[i], clip)
        threshold = end - min_match
        if fmt == LZ4:
            threshold = min(threshold, block_end - 12)
        inside = position < block_end
        zero_offset = inside and lengths[i] != 0 and offsets[i] == 0
        enabled = inside and lengths[i] != 0 and offsets[i] != 0 and position <= threshold
        lanes.append(Lane(position, end, threshold, offsets[i], enabled, zero_offset))
    return lanes


def resolve(lanes, coverage):
    """Taken lanes in order and the coverage after the step."""
    taken = []
    for index, lane in enumerate(lanes):
        if lane.enabled and coverage <= lane.threshold:
            taken.append(index)
            coverage = lane.end
    return taken, coverage


def group_count(records, slots):
    return max(1, -(-records // slots))


def transfers_of(records, slots):
    """Records of one step split into east transfers of SLOTS slots."""
    return [records[i:i + slots] for i in range(0, len(records), slots)]


class Sequencer:
    def __init__(self, fmt, min_match, prop_delay, slots=4):
        if slots < 1:
            raise ValueError("slots must be positive")
        self.slots = slots
        self._check(fmt, min_match, prop_delay)
        self.fmt = fmt
        self.min_match = min_match
        self.prop_delay = prop_delay
        self.records = []
        self.literals = bytearray()
        self.closed_records = 0
        self.closed_literals = 0
        self.reset()

    @staticmethod
    def _check(fmt, min_match, prop_delay):
        if fmt not in (LZ4, SNAPPY):
            raise ValueError(f"format {fmt} is neither LZ4 nor Snappy")
        if not 4 <= min_match <= 16:
            raise ValueError(f"min_match {min_match} outside 4 to 16")
        if not 16 <= prop_delay <= 192:
            raise ValueError(f"prop_delay {prop_delay} outside 16 to 192")

    # core reset and window restart

    def reset(self):
        """Core reset: the open block, window, counters and sticky bits are dropped."""
        # STALL_CYCLES needs cycle timing, so it stays 0 here
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.status = set()
        self.block_open = False
        self.block_bytes = 0
        self.base = 0
        self.coverage = 0
        self.pending = None

        # drop the partial block, as the formatter does
        del self.records[self.closed_records:]
        del self.literals[self.closed_literals:]
        self._restart()

    def _restart(self):
        self.step_number = 0
        self.window = {}

    def lead_in(self):
        return self.step_number < self.prop_delay

    # configuration capture

    def capture(self, fmt, min_match, prop_delay):
        """Apply a configuration; returns the cut's result when a Snappy block was open.

        A change that meets an open LZ4 block is held until the block's last step.
        """
        self._check(fmt, min_match, prop_delay)
        self.status.clear()
        self.pending = None
        changed = (fmt, min_match, prop_delay) != (self.fmt, self.min_match, self.prop_delay)
        if changed and self.block_open and self.fmt == LZ4:
            self.pending = (fmt, min_match, prop_delay)
            return None
        result = None
        if changed and self.block_open:
            result = self._cut()
        self._apply(fmt, min_match, prop_delay)
        return result

    def _apply(self, fmt, min_match, prop_delay):
        restart = prop_delay != self.prop_delay
        self.fmt = fmt
        self.min_match = min_match
        self.prop_delay = prop_delay
        if restart:
            self._restart()

    def _cut(self):
        record = Record(max(0, self.base - self.coverage), 0, 0, True, 0)
        self.block_open = False
        self.status.add("CUT")
        self._emit([record], b"")
        return StepResult([record], b"", frozenset(), 1)

    # one west transfer

    def step(self, transfer):
        raw = bytes(transfer.raw)
        if len(raw) != LANES:
            raise ValueError("a step carries exactly 16 raw bytes")
        number = self.step_number
        self.step_number += 1
        self.window[number] = raw
        self._count("STEPS", 1)
        described = self.window.pop(number - self.prop_delay, None)

        # intake checks
        errors = set()
        used = False
        if transfer.prop_valid:
            if number < self.prop_delay:
                errors.add("LEAD_IN")
            elif transfer.prop_first and self.block_open:
                errors.add("FIRST_WHILE_OPEN")
            elif transfer.prop_first and not 1 <= transfer.block_bytes <= MAX_BLOCK:
                errors.add("BLOCK_LENGTH")
            elif not transfer.prop_first and not self.block_open:
                errors.add("NO_BLOCK")
            else:
                used = True

        records = []
        literals = b""
        if used:
            if transfer.prop_first:
                self.block_open = True
                self.block_bytes = transfer.block_bytes
                self.base = 0
                self.coverage = 0
            records, literals, zero_offset = self._process(described, transfer)
            if zero_offset:
                errors.add("ZERO_OFFSET")

        if errors:
            self._count("PROTOCOL_ERRORS", 1)
            self.status |= errors
        self._emit(records, literals)

        # the held capture takes effect behind the block's last step, without clearing STATUS
        if self.pending and not self.block_open:
            self._apply(*self.pending)
            self.pending = None
        return StepResult(records, literals, frozenset(errors),
                          group_count(len(records), self.slots))

    def _process(self, raw, transfer):
        block_end = self.block_bytes
        base = self.base
        start = self.coverage
        lanes = lane_bounds(self.fmt, self.min_match, block_end, base,
                            transfer.lengths, transfer.offsets)
        zero_offset = any(lane.zero_offset for lane in lanes)
        taken, coverage = resolve(lanes, start)

        # records and taken intervals
        records = []
        intervals = []
        previous = start
        for index in taken:
            lane = lanes[index]
            trimmed = max(previous, lane.position)
            records.append(Record(trimmed - previous, lane.end - trimmed, lane.offset))
            intervals.append((trimmed, lane.end))
            previous = lane.end
        self.coverage = coverage

        # literal bytes of the step
        literals = bytearray()
        for x in range(base, min(base + LANES, block_end)):
            if x >= start and not any(low <= x < high for low, high in intervals):
                literals.append(raw[x - base])

        # block end
        if base + LANES >= block_end:
            if records:
                last = records[-1]
                records[-1] = Record(last.literal_length, last.match_length, last.offset,
                                     True, block_end - coverage)
            else:
                records.append(Record(block_end - coverage, 0, 0, True, 0))
            self.block_open = False
        else:
            self.base = base + LANES
        return records, bytes(literals), zero_offset

    # output streams and counters

    def _emit(self, records, literals):
        self.records.extend(records)
        self.literals.extend(literals)
        self._count("RECORDS", len(records))
        self._count("BLOCKS", sum(1 for record in records if record.block_end))
        self._count("LITERAL_BYTES", len(literals))
        self._count("MATCH_BYTES", sum(record.match_length for record in records))
        if records and records[-1].block_end:
            self.closed_records = len(self.records)
            self.closed_literals = len(self.literals)

    def _count(self, name, amount):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK
