"""Reference model tests"""

import random
import sys
from pathlib import Path

import lz4.block
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import corpus  # noqa: E402
import lz4_block  # noqa: E402
from lz4_block import (  # noqa: E402
    ERR_NONE, ERR_OFFSET_RANGE, ERR_OFFSET_ZERO, ERR_OVERRUN, ERR_TRUNCATED, BLOCK_BYTES,
)


def samples():
    rng = random.Random(7)
    text = corpus.RecordWriter(rng).block(False)
    table = corpus.RecordWriter(rng).block(True)
    return {
        "empty": b"",
        "one byte": b"x",
        "short text": b"veranda veranda veranda",
        "zeros": bytes(BLOCK_BYTES),
        "random": bytes(rng.randrange(256) for _ in range(BLOCK_BYTES)),
        "period 3": b"abc" * 5000,
        "period 31": bytes(range(31)) * 528,
        "period 32": bytes(range(32)) * 512,
        "period 33": bytes(range(33)) * 496,
        "period 191": bytes(rng.randrange(256) for _ in range(191)) * 85,
        "log records": text,
        "table rows": table,
        "mixed": text[:5000] + bytes(3000) + table[:8384],
    }


def length_bytes(length):
    # extra length bytes after a nibble of 15
    extra = length - 15
    return bytes([255] * (extra // 255) + [extra % 255])


@pytest.mark.parametrize("name", list(samples()))
def test_standard_compressor(name):
    data = samples()[name]
    block = lz4.block.compress(data, store_size=False)
    print(f"{name}: {len(data)} -> {len(block)} bytes")
    assert lz4_block.decode(block) == (ERR_NONE, data)

    table = lz4_block.sequence_table(block)
    assert sum(literals + match for literals, _, match in table) == len(data)


# well-formed blocks that end in every permitted way
ACCEPTED = {
    "empty block": (b"", b""),
    "ends after literals, match nibble ignored": (b"\x3f" + b"abc", b"abc"),
    "ends after a token without literals": (b"\x00", b""),
    "ends after a complete match": (b"\x10a\x01\x00", b"aaaaa"),
    "ends after a match with extra length": (b"\x1fa\x01\x00\x01", b"a" * 21),
    "ends after a zero extra length byte": (b"\x1fa\x01\x00\x00", b"a" * 20),
    "offset equal to destination": (b"\x20ab\x02\x00", b"ababab"),
    "literal run ends at the last byte": (
        b"\xf0" + length_bytes(BLOCK_BYTES) + b"z" * BLOCK_BYTES, b"z" * BLOCK_BYTES),
    "match ends at the last byte": (
        b"\x1fz\x01\x00" + length_bytes(BLOCK_BYTES - 1 - 4), b"z" * BLOCK_BYTES),
}


@pytest.mark.parametrize("name", list(ACCEPTED))
def test_accepted(name):
    block, expected = ACCEPTED[name]
    assert lz4_block.decode(block) == (ERR_NONE, expected)


# malformed blocks and the code each must abort with
REJECTED = {
    "offset zero": (b"\x10a\x00\x00", ERR_OFFSET_ZERO),
    "offset zero at destination zero": (b"\x00\x00\x00", ERR_OFFSET_ZERO),
    "offset zero in a later sequence": (b"\x10a\x01\x00\x10b\x00\x00", ERR_OFFSET_ZERO),
    "offset one at destination zero": (b"\x00\x01\x00", ERR_OFFSET_RANGE),
    "offset one past destination": (b"\x20ab\x03\x00", ERR_OFFSET_RANGE),
    "offset past a later destination": (b"\x10a\x01\x00\x10b\x08\x00", ERR_OFFSET_RANGE),
    "literal run past the block": (
        b"\xf0" + length_bytes(BLOCK_BYTES + 1) + b"z" * (BLOCK_BYTES + 1), ERR_OVERRUN),
    "literal run past the block, input short": (b"\xf0" + length_bytes(BLOCK_BYTES + 1), ERR_OVERRUN),
    "literals past the block after a match": (
        b"\x1fz\x01\x00" + length_bytes(BLOCK_BYTES - 5) + b"\x20ab", ERR_OVERRUN),
    "match past the block": (b"\x1fz\x01\x00" + length_bytes(BLOCK_BYTES - 4), ERR_OVERRUN),
    "match past the block in a later sequence": (
        b"\x1fz\x01\x00" + length_bytes(BLOCK_BYTES - 10) + b"\x22ab\x02\x00", ERR_OVERRUN),
    "input ends after a literal nibble of 15": (b"\xf0", ERR_TRUNCATED),
    "input ends inside literal length bytes": (b"\xf0\xff", ERR_TRUNCATED),
    "input ends inside literals": (b"\x30ab", ERR_TRUNCATED),
    "input ends after one offset byte": (b"\x10a\x01", ERR_TRUNCATED),
    "input ends after a match nibble of 15": (b"\x1fa\x01\x00", ERR_TRUNCATED),
    "input ends inside match length bytes": (b"\x1fa\x01\x00\xff\xff", ERR_TRUNCATED),
    "offset zero before truncated length bytes": (b"\x1fa\x00\x00\xff", ERR_OFFSET_ZERO),
    "offset range before truncated length bytes": (b"\x1fa\x02\x00", ERR_OFFSET_RANGE),
    "overrun before truncated literals": (
        b"\x1fz\x01\x00" + length_bytes(BLOCK_BYTES - 5) + b"\x20a", ERR_OVERRUN),
}


@pytest.mark.parametrize("name", list(REJECTED))
def test_rejected(name):
    block, code = REJECTED[name]
    assert lz4_block.decode(block) == (code, b"")


def test_mutated_blocks():
    rng = random.Random(11)
    source = lz4.block.compress(samples()["log records"][:4000], store_size=False)
    codes = dict.fromkeys(range(5), 0)
    for _ in range(400):
        block = bytearray(source)
        for _ in range(rng.randrange(1, 4)):
            block[rng.randrange(len(block))] = rng.randrange(256)
        block = block[:rng.randrange(len(block) + 1)]
        code, output = lz4_block.decode(block)
        assert code in codes
        codes[code] += 1
        assert len(output) <= BLOCK_BYTES
        assert (code == ERR_NONE) or output == b""
    print("codes", codes)


def read_memh(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_corpus_matches_generator():
    expected = corpus.render(corpus.generate())
    for name, text in expected.items():
        path = corpus.CORPUS_DIR / name
        assert path.exists(), f"{path} is missing; run make corpus"
        assert path.read_text() == text, f"{path} differs from its generator; run make corpus"


def test_corpus_files():
    index = read_memh(corpus.CORPUS_DIR / "index.memh")
    blocks = bytes(read_memh(corpus.CORPUS_DIR / "blocks.memh"))
    decoded = bytes(read_memh(corpus.CORPUS_DIR / "decoded.memh"))
    assert len(index) == 2 * corpus.BLOCKS

    compressed_at = 0
    decoded_at = 0
    for number in range(corpus.BLOCKS):
        compressed_length, decoded_length = index[2 * number], index[2 * number + 1]
        assert decoded_length == BLOCK_BYTES
        block = blocks[compressed_at:compressed_at + compressed_length]
        assert lz4_block.decode(block) == (ERR_NONE, decoded[decoded_at:decoded_at + decoded_length])
        compressed_at += compressed_length
        decoded_at += decoded_length
    assert compressed_at == len(blocks)
    assert decoded_at == len(decoded)

    ratio = len(decoded) / len(blocks)
    print(f"corpus ratio {ratio:.3f}")
    assert abs(ratio - 3.0) <= 0.1


def test_cycle_model_one_block():
    import cycle_model

    blocks = cycle_model.load_corpus()[:1]
    stats = cycle_model.Simulator(blocks, cycle_model.Config()).run()
    rate = stats.output_bytes / stats.cycles
    limits = cycle_model.bounds(stats)
    print(f"one block: {rate:.2f} bytes a cycle, bounds {limits}")
    assert stats.output_bytes == BLOCK_BYTES
    assert rate <= min(limits.values()) * 1.01
