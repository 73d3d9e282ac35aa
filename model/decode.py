"""Rebuilds blocks from the sequencer's records and literal stream."""


class DecodeError(Exception):
    pass


def decode(records, literals, lengths=None, history=b""):
    """Decoded blocks in order. Offsets may reach into history and earlier blocks."""
    stream = bytearray(history)
    literals = bytes(literals)
    cursor = 0
    start = len(stream)
    blocks = []

    def take(count, what):
        nonlocal cursor
        if cursor + count > len(literals):
            raise DecodeError(f"record {number}: {what} of {count} runs past the literal stream")
        stream.extend(literals[cursor:cursor + count])
        cursor += count

    for number, record in enumerate(records):
        if record.trailing_length and not record.block_end:
            raise DecodeError(f"record {number}: trailing length without block end")
        take(record.literal_length, "literal length")

        # match copy, bytewise when source and target overlap
        length = record.match_length
        offset = record.offset
        if length:
            if not 1 <= offset <= len(stream):
                raise DecodeError(f"record {number}: offset {offset} outside the history")
            if offset >= length:
                source = len(stream) - offset
                stream.extend(stream[source:source + length])
            else:
                for _ in range(length):
                    stream.append(stream[-offset])
        elif offset:
            raise DecodeError(f"record {number}: offset {offset} with no match")

        if record.block_end:
            take(record.trailing_length, "trailing length")
            blocks.append(bytes(stream[start:]))
            start = len(stream)

    # stream ends
    if start != len(stream) or (records and not records[-1].block_end):
        raise DecodeError("the last block has no block-end record")
    if cursor != len(literals):
        raise DecodeError(f"{len(literals) - cursor} literal bytes left over")
    if lengths is not None:
        lengths = list(lengths)
        if len(lengths) != len(blocks):
            raise DecodeError(f"{len(blocks)} blocks decoded, {len(lengths)} expected")
        for index, (block, length) in enumerate(zip(blocks, lengths)):
            if len(block) != length:
                raise DecodeError(f"block {index}: {len(block)} bytes, {length} expected")
    return blocks
