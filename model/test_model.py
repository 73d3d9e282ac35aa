import random
from dataclasses import replace
from functools import lru_cache
from pathlib import Path

import pytest

import make_cases
from decode import DecodeError, decode
from match_finder import block_spans, find_matches, pack
from seq_model import (LANES, LZ4, SNAPPY, Record, Sequencer, Transfer, lane_bounds,
                       resolve, transfers_of)

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


def proposal_step(data, base, first=False, block_bytes=0, lanes=None):
    """Proposal part and raw bytes of the step at base; lanes maps lane to (offset, length)."""
    lanes = lanes or {}
    offsets = tuple(lanes.get(i, (0, 0))[0] for i in range(LANES))
    lengths = tuple(lanes.get(i, (0, 0))[1] for i in range(LANES))
    return Transfer(bytes(LANES), True, first, block_bytes, offsets, lengths), \
        (bytes(data[base:base + LANES]) + bytes(LANES))[:LANES]


def run_block(sequencer, steps):
    """Lead-in with the block's raw steps, then its proposal steps."""
    delay = sequencer.prop_delay
    raws = [raw for _, raw in steps]
    results = []
    for number in range(len(steps) + delay):
        raw = raws[number] if number < len(raws) else bytes(LANES)
        if number >= delay:
            transfer = replace(steps[number - delay][0], raw=raw)
        else:
            transfer = Transfer(raw)
        results.append(sequencer.step(transfer))
    return results


def feed(sequencer, transfers):
    return [sequencer.step(transfer) for transfer in transfers]


@lru_cache(maxsize=None)
def text(size, seed):
    return make_cases.english_like(size, seed)


@lru_cache(maxsize=None)
def matches(size, seed, block_size):
    return tuple(find_matches(text(size, seed), block_size))


# coverage rule

def brute_force(fmt, min_match, block_end, base, coverage, transfer):
    clip = block_end - 5 if fmt == LZ4 else block_end
    records = []
    covered = set(range(coverage))
    start = coverage
    for i in range(LANES):
        position = base + i
        length = transfer.lengths[i]
        offset = transfer.offsets[i]
        if length == 0 or offset == 0 or position >= block_end:
            continue
        end = min(position + length, clip)
        trimmed = max(coverage, position)
        if end - trimmed < min_match:
            continue
        if fmt == LZ4 and trimmed > block_end - 12:
            continue
        records.append((trimmed - coverage, end - trimmed, offset))
        covered.update(range(trimmed, end))
        coverage = end
    literal_positions = [x for x in range(max(base, start), min(base + LANES, block_end))
                         if x not in covered]
    return records, literal_positions, coverage


def scan(lanes, coverage):
    """Successor search, four rounds of pointer doubling, then the recurrence."""
    count = len(lanes)
    successor = []
    for j in range(count):
        following = [k for k in range(j + 1, count)
                     if lanes[k].enabled and lanes[j].end <= lanes[k].threshold]
        successor.append(following[0] if following else count)
    jump = successor[:]
    mask = [{k} if k < count else set() for k in successor]
    last = [k if k < count else j for j, k in enumerate(successor)]
    for _ in range(4):
        mask = [mask[j] | (mask[jump[j]] if jump[j] < count else set()) for j in range(count)]
        last = [last[jump[j]] if jump[j] < count else last[j] for j in range(count)]
        jump = [jump[jump[j]] if jump[j] < count else count for j in range(count)]
    for j in range(count):
        if lanes[j].enabled and coverage <= lanes[j].threshold:
            return sorted({j} | mask[j]), lanes[last[j]].end
    return [], coverage


def random_length(rng, empty, long):
    draw = rng.random()
    if draw < empty:
        return 0
    if draw < 1 - long:
        return rng.randint(1, 24)
    if draw < 1 - long / 3:
        return rng.randint(24, 400)
    return rng.randint(400, 65535)


def test_coverage_rule_against_brute_force():
    rng = random.Random(7)
    checked = 0
    for _ in range(400):
        fmt = rng.choice([LZ4, SNAPPY])
        min_match = rng.randint(4, 16)
        block_end = rng.choice([rng.randint(1, 40), rng.randint(40, 300), rng.randint(300, 1200)])
        data = bytes(rng.randrange(256) for _ in range(block_end))
        empty = rng.choice([0.2, 0.5, 0.8])
        long = rng.choice([0.0, 0.02, 0.15])
        sequencer = Sequencer(fmt, min_match, 16)
        steps = []
        for base in range(0, block_end, LANES):
            lanes = {i: (0 if rng.random() < 0.05 else rng.randint(1, 65535), random_length(rng, empty, long))
                     for i in range(LANES)}
            steps.append(proposal_step(data, base, base == 0, block_end if base == 0 else 0, lanes))
        results = run_block(sequencer, steps)[16:]

        coverage = 0
        for number, (result, (transfer, raw)) in enumerate(zip(results, steps)):
            base = LANES * number
            lanes = lane_bounds(fmt, min_match, block_end, base, transfer.lengths, transfer.offsets)
            taken, scanned = scan(lanes, coverage)
            assert (taken, scanned) == resolve(lanes, coverage)

            found, positions, coverage = brute_force(fmt, min_match, block_end, base,
                                                     coverage, transfer)
            expected = [fields + (False, 0) for fields in found]
            if base + LANES >= block_end:
                if expected:
                    expected[-1] = found[-1] + (True, block_end - coverage)
                else:
                    expected = [(block_end - coverage, 0, 0, True, 0)]
            assert [(r.literal_length, r.match_length, r.offset, r.block_end, r.trailing_length)
                    for r in result.records] == expected
            assert result.literals == bytes(raw[x - base] for x in positions)
            assert scanned == coverage
            checked += 1
        assert sequencer.records[-1].block_end
    assert checked > 1000


# end of block rules

def expected_end_records(fmt, block_end, min_match):
    """Repeated-byte block with offset 1 from lane 1 onward, worked by hand."""
    if fmt == LZ4:
        end = block_end - 5
        taken = 1 <= min(end - min_match, block_end - 12)
        match = (1, end - 1, 1)
    else:
        end = block_end
        taken = 1 <= end - min_match
        match = (1, end - 1, 1)
    if not taken:
        return [(block_end, 0, 0, True, 0)]
    if block_end <= LANES:
        return [match + (True, block_end - end)]
    return [match + (False, 0), (block_end - end, 0, 0, True, 0)]


@pytest.mark.parametrize("fmt", [LZ4, SNAPPY])
@pytest.mark.parametrize("min_match", [4, 16])
@pytest.mark.parametrize("block_end", [1, 4, 5, 8, 12, 13, 16, 17])
def test_end_rules(fmt, min_match, block_end):
    data = b"q" * block_end
    steps = []
    for base in range(0, block_end, LANES):
        lanes = {i: (1, block_end - base - i) for i in range(LANES)
                 if 0 < base + i < block_end}
        steps.append(proposal_step(data, base, base == 0, block_end if base == 0 else 0, lanes))
    sequencer = Sequencer(fmt, min_match, 16)
    run_block(sequencer, steps)

    records = sequencer.records
    fields = [(r.literal_length, r.match_length, r.offset, r.block_end, r.trailing_length)
              for r in records]
    assert fields == expected_end_records(fmt, block_end, min_match)
    assert decode(records, sequencer.literals, [block_end]) == [data]

    position = 0
    match_end = None
    for record in records:
        position += record.literal_length
        if record.match_length:
            assert record.match_length >= min_match
            if fmt == LZ4:
                assert position <= block_end - 12
            position += record.match_length
            match_end = position
    if fmt == LZ4 and match_end is not None:
        assert block_end >= 13 and block_end - match_end >= 5


# decoding round trips

@pytest.mark.parametrize("fmt, min_match, block_size, delay, skip, bubbles", [
    (LZ4, 4, 4096, 64, 0.0, 0.0),
    (SNAPPY, 4, 4096, 64, 0.0, 0.0),
    (LZ4, 7, 1000, 16, 0.3, 0.05),
    (SNAPPY, 16, 77, 192, 0.5, 0.1),
    (LZ4, 16, 13, 20, 0.0, 0.02),
    (SNAPPY, 5, 2053, 33, 0.1, 0.0),
])
def test_round_trip(fmt, min_match, block_size, delay, skip, bubbles):
    data = text(12000, 5)
    proposals = list(matches(12000, 5, block_size))
    transfers = pack(data, block_size, delay, proposals, skip, bubbles, filler=0xA5, seed=11)
    sequencer = Sequencer(fmt, min_match, delay)
    results = feed(sequencer, transfers)
    lengths = [end - start for start, end in block_spans(len(data), block_size)]
    assert b"".join(decode(sequencer.records, sequencer.literals, lengths)) == data

    records = sequencer.records
    counters = sequencer.counters
    assert not sequencer.status
    assert counters["STEPS"] == len(transfers)
    assert counters["BLOCKS"] == len(lengths)
    assert counters["RECORDS"] == len(records)
    assert counters["LITERAL_BYTES"] == len(sequencer.literals)
    assert counters["MATCH_BYTES"] == sum(r.match_length for r in records)
    assert counters["LITERAL_BYTES"] + counters["MATCH_BYTES"] == len(data)
    assert sum(len(r.records) for r in results) == len(records)


def test_match_finder_proposals():
    data = text(12000, 5)
    proposals = find_matches(data, 4096)
    reaches_back = 0
    for position, (offset, length) in enumerate(proposals):
        if not length:
            assert offset == 0
            continue
        source = position - offset
        block_start = position - position % 4096
        assert 4 <= length <= 65535 and 1 <= offset <= 65535 and source >= 0
        assert position + length <= min(block_start + 4096, len(data))
        assert data[position:position + length] == data[source:source + length]
        reaches_back += source < block_start
    assert reaches_back > 0

    limited = find_matches(data, 4096, max_offset=50, max_length=9)
    assert all(offset <= 50 and length <= 9 for offset, length in limited)
    assert any(length == 9 for _, length in limited)


def test_pack_layout():
    data = bytes(range(44))
    transfers = pack(data, 24, 16, [(0, 0)] * 44, filler=0xEE)
    assert len(transfers) == 4 + 16
    assert all(not t.prop_valid for t in transfers[:16])
    assert [t.prop_first for t in transfers[16:]] == [True, False, True, False]
    assert [t.block_bytes for t in transfers[16:]] == [24, 0, 20, 0]
    assert transfers[1].raw == bytes(range(16, 24)) + b"\xee" * 8
    assert transfers[2].raw == bytes(range(24, 40))
    assert transfers[3].raw == bytes(range(40, 44)) + b"\xee" * 12
    assert transfers[4].raw == b"\xee" * 16


def test_decoder_rejects_bad_streams():
    with pytest.raises(DecodeError):
        decode([Record(2, 0, 0, True, 0)], b"a")
    with pytest.raises(DecodeError):
        decode([Record(1, 0, 0, True, 0)], b"ab")
    with pytest.raises(DecodeError):
        decode([Record(1, 4, 2, True, 0)], b"a")
    with pytest.raises(DecodeError):
        decode([Record(1, 4, 1, False, 0)], b"a")
    with pytest.raises(DecodeError):
        decode([Record(1, 4, 1, True, 0)], b"a", [6])
    assert decode([Record(1, 4, 1, True, 2)], b"abc", [7]) == [b"aaaaabc"]


# protocol errors

def open_block(sequencer, block_end=64):
    for _ in range(sequencer.prop_delay - sequencer.step_number):
        sequencer.step(Transfer())
    return sequencer.step(Transfer(prop_valid=True, prop_first=True, block_bytes=block_end))


def test_lead_in_error():
    sequencer = Sequencer(LZ4, 4, 16)
    result = sequencer.step(Transfer(prop_valid=True, prop_first=True, block_bytes=16))
    assert result.errors == {"LEAD_IN"} and not result.records
    assert sequencer.status == {"LEAD_IN"} and not sequencer.block_open
    assert sequencer.counters["PROTOCOL_ERRORS"] == 1
    for _ in range(15):
        assert not sequencer.step(Transfer()).errors
    result = sequencer.step(Transfer(prop_valid=True, prop_first=True, block_bytes=16))
    assert not result.errors and result.records[0].block_end


def test_first_while_open_keeps_block():
    data = text(64, 3)
    steps = [proposal_step(data, base, base == 0, 64 if base == 0 else 0) for base in range(0, 64, 16)]
    intruder = (Transfer(prop_valid=True, prop_first=True, block_bytes=32,
                         offsets=(1,) * 16, lengths=(6,) * 16), b"\xee" * 16)
    sequencer = Sequencer(SNAPPY, 4, 16)
    results = run_block(sequencer, steps[:1] + [intruder] + steps[1:])[16:]
    assert results[1].errors == {"FIRST_WHILE_OPEN"}
    assert not results[1].records and not results[1].literals
    assert sequencer.status == {"FIRST_WHILE_OPEN"}
    assert sequencer.counters["PROTOCOL_ERRORS"] == 1
    assert decode(sequencer.records, sequencer.literals, [64]) == [data]


@pytest.mark.parametrize("block_bytes", [0, 65537, 131071])
def test_block_length_error(block_bytes):
    sequencer = Sequencer(LZ4, 4, 16)
    result = open_block(sequencer, block_bytes)
    assert result.errors == {"BLOCK_LENGTH"} and not result.records
    assert not sequencer.block_open
    assert sequencer.step(Transfer(prop_valid=True)).errors == {"NO_BLOCK"}
    assert sequencer.status == {"BLOCK_LENGTH", "NO_BLOCK"}
    assert sequencer.counters["PROTOCOL_ERRORS"] == 2


def test_no_block_error():
    sequencer = Sequencer(SNAPPY, 4, 16)
    for _ in range(16):
        sequencer.step(Transfer())
    result = sequencer.step(Transfer(prop_valid=True, lengths=(8,) * 16, offsets=(1,) * 16))
    assert result.errors == {"NO_BLOCK"} and not result.records and not result.literals
    assert sequencer.status == {"NO_BLOCK"}
    assert sequencer.counters["STEPS"] == 17 and sequencer.counters["PROTOCOL_ERRORS"] == 1
    assert sequencer.counters["RECORDS"] == 0


def test_zero_offset_lane_is_dropped():
    data = b"abcdabcdabcdabcd" * 4
    good = {4: (4, 12), 9: (4, 30)}
    bad = {**good, 2: (0, 20)}
    outcomes = []
    for lanes in (good, bad):
        sequencer = Sequencer(SNAPPY, 4, 16)
        steps = [proposal_step(data, 0, True, 64, lanes)] + \
            [proposal_step(data, base) for base in (16, 32, 48)]
        results = run_block(sequencer, steps)
        outcomes.append((results[16].records, results[16].literals))
        errors = {"ZERO_OFFSET"} if lanes is bad else set()
        assert results[16].errors == errors and sequencer.status == errors
        assert sequencer.counters["PROTOCOL_ERRORS"] == len(errors)
        assert decode(sequencer.records, sequencer.literals, [64]) == [data]
    assert outcomes[0] == outcomes[1]


def test_zero_offset_outside_block_is_ignored():
    sequencer = Sequencer(LZ4, 4, 16)
    for _ in range(16):
        sequencer.step(Transfer())
    lengths = (0,) * 10 + (5,) * 6
    result = sequencer.step(Transfer(prop_valid=True, prop_first=True, block_bytes=10, lengths=lengths))
    assert not result.errors and result.records == [Record(10, 0, 0, True, 0)]


def test_capture_clears_sticky_bits():
    sequencer = Sequencer(LZ4, 4, 16)
    sequencer.step(Transfer(prop_valid=True))
    assert sequencer.status == {"LEAD_IN"}
    assert sequencer.capture(LZ4, 4, 16) is None
    assert not sequencer.status and sequencer.counters["PROTOCOL_ERRORS"] == 1
    assert sequencer.step_number == 1


# two errors in one step

def test_two_zero_offset_lanes_count_once():
    sequencer = Sequencer(LZ4, 4, 16)
    for _ in range(16):
        sequencer.step(Transfer())
    result = sequencer.step(Transfer(prop_valid=True, prop_first=True, block_bytes=64,
                                     lengths=(9,) * 16, offsets=(0, 3, 0) + (1,) * 13))
    assert result.errors == {"ZERO_OFFSET"}
    assert sequencer.counters["PROTOCOL_ERRORS"] == 1


def test_overlapping_conditions_raise_the_first():
    sequencer = Sequencer(LZ4, 4, 16)
    result = sequencer.step(Transfer(prop_valid=True, prop_first=True, block_bytes=0))
    assert result.errors == {"LEAD_IN"}
    open_block(sequencer, 64)
    result = sequencer.step(Transfer(prop_valid=True, prop_first=True, block_bytes=0,
                                     lengths=(9,) * 16))
    assert result.errors == {"FIRST_WHILE_OPEN"}
    assert sequencer.status == {"LEAD_IN", "FIRST_WHILE_OPEN"}
    assert sequencer.counters["PROTOCOL_ERRORS"] == 2


def test_step_without_proposal_part_raises_nothing():
    sequencer = Sequencer(LZ4, 4, 16)
    for _ in range(20):
        result = sequencer.step(Transfer(prop_first=True, block_bytes=0, lengths=(5,) * 16))
        assert not result.errors and not result.records
    assert not sequencer.status and not sequencer.block_open


# block cut

def cut_setup(fmt=LZ4):
    data = text(256, 9)
    proposals = find_matches(data, 256)
    transfers = pack(data, 256, 16, proposals)
    sequencer = Sequencer(fmt, 4, 16)
    feed(sequencer, transfers[:16 + 5])
    return data, sequencer


@pytest.mark.parametrize("change", [(LZ4, 4, 16), (SNAPPY, 5, 16), (SNAPPY, 4, 17)])
def test_cut_on_configuration_change(change):
    data, sequencer = cut_setup(SNAPPY)
    blocks_before = sequencer.counters["BLOCKS"]
    coverage = sequencer.coverage
    result = sequencer.capture(*change)
    assert result.records == [Record(max(0, 80 - coverage), 0, 0, True, 0)]
    assert sequencer.status == {"CUT"} and not sequencer.block_open
    assert sequencer.counters["BLOCKS"] == blocks_before + 1
    assert decode(sequencer.records, sequencer.literals) == [data[:max(80, coverage)]]
    assert sequencer.lead_in() == (change[2] != 16)
    if change[2] != 16:
        assert sequencer.step(Transfer(prop_valid=True)).errors == {"LEAD_IN"}


def test_cut_with_coverage_ahead_of_base():
    data = b"ab" * 128
    steps = [proposal_step(data, 0, True, 256, {2: (2, 200)}), proposal_step(data, 16)]
    sequencer = Sequencer(SNAPPY, 4, 16)
    run_block(sequencer, steps)
    assert sequencer.base == 32 and sequencer.coverage == 202
    assert sequencer.capture(LZ4, 4, 16).records == [Record(0, 0, 0, True, 0)]
    assert decode(sequencer.records, sequencer.literals) == [data[:202]]


def lz4_block_with_one_match(delay):
    """Lead-in and the first step of a 400-byte LZ4 block whose one match is [8, 48)."""
    data = b"abcdefgh" * 50
    steps = [proposal_step(data, 16 * k, k == 0, 400, {8: (8, 40)} if k == 0 else None)
             for k in range(25)]
    transfers = [Transfer(raw) for _, raw in steps[:delay]]
    transfers += [replace(step, raw=steps[k + delay][1] if k + delay < 25 else bytes(LANES))
                  for k, (step, _) in enumerate(steps)]
    sequencer = Sequencer(LZ4, 4, delay)
    feed(sequencer, transfers[:delay + 1])
    assert sequencer.records == [Record(8, 40, 8)]
    return data, sequencer, transfers[delay + 1:]


@pytest.mark.parametrize("change", [(LZ4, 5, 16), (SNAPPY, 4, 16), (LZ4, 4, 40)])
def test_lz4_block_keeps_its_configuration_to_its_end(change):
    data, sequencer, rest = lz4_block_with_one_match(16)
    sequencer.status.add("ZERO_OFFSET")
    assert sequencer.capture(*change) is None
    assert sequencer.block_open and not sequencer.status
    assert (sequencer.fmt, sequencer.min_match, sequencer.prop_delay) == (LZ4, 4, 16)
    feed(sequencer, rest[:-1])
    assert sequencer.block_open and sequencer.min_match == 4
    result = sequencer.step(rest[-1])
    assert result.records == [Record(352, 0, 0, True, 0)] and not sequencer.status
    assert (sequencer.fmt, sequencer.min_match, sequencer.prop_delay) == change
    assert sequencer.counters["BLOCKS"] == 1
    assert decode(sequencer.records, sequencer.literals) == [data]
    assert sequencer.lead_in() == (change[2] != 16)


def test_lz4_change_replaced_before_the_block_ends():
    data, sequencer, rest = lz4_block_with_one_match(16)
    assert sequencer.capture(LZ4, 5, 16) is None
    assert sequencer.capture(LZ4, 4, 16) is None
    feed(sequencer, rest)
    assert (sequencer.min_match, sequencer.pending) == (4, None)
    assert decode(sequencer.records, sequencer.literals) == [data]


def test_core_reset_drops_a_held_change():
    _, sequencer, _ = lz4_block_with_one_match(16)
    sequencer.capture(SNAPPY, 8, 32)
    sequencer.reset()
    assert sequencer.pending is None and sequencer.fmt == LZ4


def test_capture_without_change_resumes():
    data, sequencer = cut_setup()
    assert sequencer.capture(LZ4, 4, 16) is None
    assert sequencer.block_open and not sequencer.status
    transfers = pack(data, 256, 16, find_matches(data, 256))
    feed(sequencer, transfers[21:])
    assert decode(sequencer.records, sequencer.literals, [256]) == [data]


def test_capture_without_open_block_does_not_cut():
    sequencer = Sequencer(LZ4, 4, 16)
    assert sequencer.capture(SNAPPY, 9, 100) is None
    assert not sequencer.status and sequencer.prop_delay == 100 and sequencer.lead_in()


def test_core_reset_drops_open_block():
    data = text(600, 4)
    transfers = pack(data, 256, 16, find_matches(data, 256))
    sequencer = Sequencer(SNAPPY, 4, 16)
    feed(sequencer, transfers[:16 + 20])
    closed = decode(sequencer.records[:sequencer.closed_records],
                    sequencer.literals[:sequencer.closed_literals])
    sequencer.reset()
    assert sequencer.counters == dict.fromkeys(sequencer.counters, 0)
    assert not sequencer.block_open and sequencer.lead_in()
    assert decode(sequencer.records, sequencer.literals) == closed == [data[:256]]


# long block and record groups

@pytest.mark.parametrize("fmt", [LZ4, SNAPPY])
def test_longest_block_without_proposals(fmt):
    rng = random.Random(1)
    data = bytes(rng.randrange(256) for _ in range(65536))
    transfers = pack(data, 65536, 16, [(0, 0)] * len(data))
    sequencer = Sequencer(fmt, 4, 16)
    results = feed(sequencer, transfers)
    assert len(transfers) == 4096 + 16
    assert sequencer.records == [Record(65536, 0, 0, True, 0)]
    assert [r.groups for r in results if r.records] == [1]
    assert sequencer.literals == data
    assert sequencer.counters["LITERAL_BYTES"] == 65536
    assert decode(sequencer.records, sequencer.literals, [65536]) == [data]


@pytest.mark.parametrize("slots, groups", [(4, 4), (3, 6)])
def test_sixteen_takes(slots, groups):
    lanes = {i: (1, 3 * i + 4) for i in range(LANES)}
    data = b"z" * 256
    steps = [proposal_step(data, 0, True, 256, lanes)]
    sequencer = Sequencer(SNAPPY, 4, 16, slots)
    result = run_block(sequencer, steps)[16]
    assert len(result.records) == 16 and result.groups == groups
    assert [len(t) for t in transfers_of(result.records, slots)] == \
        [slots] * (16 // slots) + ([16 % slots] if 16 % slots else [])


def test_group_counts():
    data = b"z" * 64
    steps = [proposal_step(data, 0, True, 64, {i: (1, 3 * i + 4) for i in range(1, 6)}),
             proposal_step(data, 16, lanes={8 + k: (1, 3 * k + 4) for k in range(5)}),
             proposal_step(data, 32),
             proposal_step(data, 48, lanes={2: (1, 4)})]
    sequencer = Sequencer(SNAPPY, 4, 16)
    results = run_block(sequencer, steps)[16:]
    assert [len(r.records) for r in results] == [5, 5, 0, 1]
    assert [r.groups for r in results] == [2, 2, 1, 1]
    assert results[3].records == [Record(6, 4, 1, True, 10)]
    assert decode(sequencer.records, sequencer.literals, [64]) == [data]


# generated case files

def test_case_files_are_current():
    _, transfers, sequencer, _ = make_cases.build()
    for name, lines in make_cases.case_files(transfers, sequencer).items():
        path = CASES / name
        assert path.is_file(), f"{path} is missing, run model/make_cases.py"
        assert path.read_text() == "\n".join(lines) + "\n", f"{path} is stale"


def test_case_file_layout():
    lines = (CASES / "workload.hex").read_text().splitlines()
    assert lines[0].startswith("// generated by model/make_cases.py")
    words = [line for line in lines if not line.startswith("//")]
    steps = sum(-(-(end - start) // LANES) for start, end in
                block_spans(make_cases.DATA_BYTES, make_cases.BLOCK_SIZE))
    assert len(words) == steps + make_cases.PROP_DELAY
    assert all(len(word) == 165 for word in words)
    first = int(words[make_cases.PROP_DELAY], 16)
    assert first >> 659 == 0 and (first >> 657) & 3 == 3
    assert (first >> 640) & 0x1FFFF == 4096
    records = [line for line in (CASES / "workload_expected.hex").read_text().splitlines()
               if not line.startswith("//")]
    assert all(len(word) == 14 and int(word, 16) >> 54 == 0 for word in records)
