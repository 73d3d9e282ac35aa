"""Greedy match finder and west-stream packer for the model and the testbench."""

import random

from seq_model import LANES, Transfer

HASH_BITS = 14
MAX_OFFSET = 65535
MAX_LENGTH = 65535


def _bucket(data, position):
    word = int.from_bytes(data[position:position + 4], "little")
    return ((word * 2654435761) & 0xFFFFFFFF) >> (32 - HASH_BITS)


def _common_length(data, source, target, limit):
    length = 0
    chunk = 16
    while chunk:
        stop = length + chunk
        if stop <= limit and data[source + length:source + stop] == data[target + length:target + stop]:
            length = stop
            chunk = min(chunk * 2, 4096)
        else:
            chunk //= 2
    return length


def block_spans(size, block_size):
    return [(start, min(start + block_size, size)) for start in range(0, size, block_size)]


def find_matches(data, block_size, chain=4, max_offset=MAX_OFFSET, max_length=MAX_LENGTH):
    """Longest match per position as (offset, length), (0, 0) where none is found.

    A match stays inside its own block, and its source may lie in earlier blocks.
    """
    data = bytes(data)
    proposals = [(0, 0)] * len(data)
    heads = {}
    for start, end in block_spans(len(data), block_size):
        for position in range(start, end):
            if position + 4 > len(data):
                break
            bucket = _bucket(data, position)
            candidates = heads.get(bucket, [])
            limit = min(end - position, max_length)
            best = (0, 0)
            for source in candidates:
                offset = position - source
                if offset > max_offset:
                    break
                length = _common_length(data, source, position, limit)
                if length >= 4 and length > best[1]:
                    best = (offset, length)
            proposals[position] = best
            heads[bucket] = [position] + candidates[:chain - 1]
    return proposals


def pack(data, block_size, prop_delay, proposals, skip=0.0, bubbles=0.0, filler=0, seed=1):
    """West transfers for a byte stream cut into blocks.

    The first prop_delay steps carry raw bytes only. A skipped lane loses its
    proposal, and a bubble is a step without a proposal part inside the stream.
    """
    rng = random.Random(seed)
    pad = bytes([filler]) * LANES
    schedule = []
    for start, end in block_spans(len(data), block_size):
        size = end - start
        for base in range(0, size, LANES):
            while rng.random() < bubbles:
                schedule.append(None)
            raw = bytes(data[start + base:min(start + base + LANES, end)])
            offsets = []
            lengths = []
            for i in range(LANES):
                offset, length = (0, 0)
                if base + i < size and rng.random() >= skip:
                    offset, length = proposals[start + base + i]
                offsets.append(offset)
                lengths.append(length)
            schedule.append(((raw + pad)[:LANES], base == 0, size if base == 0 else 0,
                             tuple(offsets), tuple(lengths)))

    # raw part of step s and proposal part of step s + prop_delay
    transfers = []
    for step in range(len(schedule) + prop_delay):
        entry = schedule[step] if step < len(schedule) else None
        raw = entry[0] if entry else pad
        described = schedule[step - prop_delay] if step >= prop_delay else None
        if described:
            _, first, block_bytes, offsets, lengths = described
            transfers.append(Transfer(raw, True, first, block_bytes, offsets, lengths))
        else:
            transfers.append(Transfer(raw))
    return transfers
