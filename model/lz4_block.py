"""LZ4 block reference decoder"""

from dataclasses import dataclass

BLOCK_BYTES = 16384

ERR_NONE = 0
ERR_OFFSET_ZERO = 1
ERR_OFFSET_RANGE = 2
ERR_OVERRUN = 3
ERR_TRUNCATED = 4

ERROR_NAMES = {
    ERR_NONE: "NONE",
    ERR_OFFSET_ZERO: "OFFSET_ZERO",
    ERR_OFFSET_RANGE: "OFFSET_RANGE",
    ERR_OVERRUN: "OVERRUN",
    ERR_TRUNCATED: "TRUNCATED",
}


@dataclass(frozen=True)
class Sequence:
    literals: int
    offset: int
    match: int
    literal_start: int
    dest: int
    control_bytes: int


class BlockError(Exception):
    def __init__(self, code, position):
        super().__init__(f"{ERROR_NAMES[code]} at input byte {position}")
        self.code = code
        self.position = position


def _read_length(block, position, base):
    # Read extra length bytes; returns None when the input ends inside them.
    length = base
    if base != 15:
        return length, position
    while True:
        if position >= len(block):
            return None, position
        byte = block[position]
        position += 1
        length += byte
        if byte != 255:
            return length, position


def parse(block):
    """Walk a block and return its sequences, raising BlockError on the first fault."""
    sequences = []
    position = 0
    dest = 0
    size = len(block)

    while position < size:
        start = position
        token = block[position]
        position += 1

        # literal length and run
        literals, position = _read_length(block, position, token >> 4)
        if literals is None:
            raise BlockError(ERR_TRUNCATED, position)
        if dest + literals > BLOCK_BYTES:
            raise BlockError(ERR_OVERRUN, position)
        if position + literals > size:
            raise BlockError(ERR_TRUNCATED, size)
        literal_start = position
        position += literals
        dest += literals

        # block may end after the literals
        if position == size:
            sequences.append(Sequence(literals, 0, 0, literal_start, dest, position - start - literals))
            break

        # offset
        if position + 2 > size:
            raise BlockError(ERR_TRUNCATED, size)
        offset = block[position] | (block[position + 1] << 8)
        position += 2
        if offset == 0:
            raise BlockError(ERR_OFFSET_ZERO, position)
        if offset > dest:
            raise BlockError(ERR_OFFSET_RANGE, position)

        # match length
        match, position = _read_length(block, position, token & 15)
        if match is None:
            raise BlockError(ERR_TRUNCATED, position)
        match += 4
        if dest + match > BLOCK_BYTES:
            raise BlockError(ERR_OVERRUN, position)

        sequences.append(Sequence(literals, offset, match, literal_start, dest, position - start - literals))
        dest += match

    return sequences


def decode(block):
    """Return (error code, decoded bytes); the bytes are empty on an error."""
    block = bytes(block)
    try:
        sequences = parse(block)
    except BlockError as error:
        return error.code, b""

    output = bytearray()
    for sequence in sequences:
        output += block[sequence.literal_start:sequence.literal_start + sequence.literals]

        # copy byte by byte so that overlapping matches replicate
        source = len(output) - sequence.offset
        for index in range(sequence.match):
            output.append(output[source + index])
    return ERR_NONE, bytes(output)


def sequence_table(block):
    """List (literal count, offset, match length) of every sequence; offset and match are 0 for a final literal run."""
    return [(s.literals, s.offset, s.match) for s in parse(bytes(block))]
