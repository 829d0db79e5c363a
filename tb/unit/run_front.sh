#!/usr/bin/env bash
# Front end unit bench: input buffer, parser and descriptor FIFO
set -u -o pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
work=${FRONT_WORK:-build/front/bench}
seeds=${FRONT_SEEDS:-"1 2 3"}
mkdir -p "$work"

# Check the tools
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FRONT FAIL: $tool not found"
    exit 1
  fi
done
if ! python3 -c "import lz4.block" 2> /dev/null; then
  echo "FRONT FAIL: Python package lz4 not installed (pip install -r model/requirements.txt)"
  exit 1
fi
if [ ! -f tests/cases/corpus/index.memh ]; then
  echo "FRONT FAIL: tests/cases/corpus is missing"
  exit 1
fi

# Compress generated records, binary noise and byte runs with the standard compressor
echo "front: making standard compressor blocks"
python3 - "$work/lz4" <<'PY' || { echo "FRONT FAIL: block generation"; exit 1; }
import os
import random
import sys
import lz4.block

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
rng = random.Random(7)
words = ["alpha", "bravo", "status", "error", "ok", "GET", "PUT", "/api/v1/items", "user", "node",
         "latency", "bytes", "region", "eu-west", "us-east", "retry", "timeout", "cache", "hit", "miss"]


def records(size):
    text = bytearray()
    while len(text) < size:
        line = f"{rng.randrange(10**9):09d} {rng.choice(words)} {rng.choice(words)} {rng.randrange(1000)} "
        line += " ".join(rng.choice(words) for _ in range(rng.randrange(1, 6)))
        text += line.encode() + b"\n"
    return bytes(text[:size])


def noise(size):
    return bytes(rng.randrange(256) for _ in range(size))


def runs(size):
    data = bytearray()
    while len(data) < size:
        data += bytes([rng.randrange(256)]) * rng.randrange(1, 600)
    return bytes(data[:size])


def mixed(size):
    data = bytearray()
    while len(data) < size:
        data += rng.choice([records, noise, runs])(rng.randrange(1, 2000))
    return bytes(data[:size])


blocks = []
for index in range(36):
    size = rng.choice([1, 5, 12, 13, 100, 1000, 4096, 16383, 16384, rng.randrange(1, 16385)])
    data = [records, noise, runs, mixed][index % 4](size)
    if index % 3 == 0:
        packed = lz4.block.compress(data, mode="high_compression", compression=12, store_size=False)
    elif index % 3 == 1:
        packed = lz4.block.compress(data, mode="fast", acceleration=8, store_size=False)
    else:
        packed = lz4.block.compress(data, store_size=False)
    if lz4.block.decompress(packed, uncompressed_size=len(data)) != data:
        sys.exit("round trip failed")
    blocks.append((packed, len(data)))

with open(os.path.join(out, "blocks.memh"), "w") as handle:
    for packed, _ in blocks:
        for value in packed:
            handle.write(f"{value:02x}\n")
with open(os.path.join(out, "index.memh"), "w") as handle:
    for packed, size in blocks:
        handle.write(f"{len(packed):08x}\n{size:08x}\n")
print(f"front: {len(blocks)} blocks, {sum(len(p) for p, _ in blocks)} compressed bytes")
PY

# Build
echo "front: building the bench"
if ! verilator --binary --timing -j 4 -Wno-fatal --assert --x-assign unique --x-initial unique --top-module front_tb \
    -Mdir "$work/obj" -f tb/unit/front.f > "$work/build.log" 2>&1; then
  echo "FRONT FAIL: build failed, see $work/build.log"
  tail -n 20 "$work/build.log"
  exit 1
fi

# Run every seed
misses=()
for seed in $seeds; do
  log="$work/seed$seed.log"
  echo "front: seed $seed"
  timeout 600 "$work/obj/Vfront_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" +corpus=tests/cases/corpus +lz4="$work/lz4" > "$log" 2>&1
  status=$?
  grep -E "^(phase|FIGURE|MISS|BENCH FAIL|front:|coverage:)" "$log" | sed 's/^/  /'
  if [ $status -ne 0 ] || [ "$(grep -v "^- " "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "MISS seed $seed: status $status, see $log"
    misses+=("seed $seed")
  fi
done

if [ ${#misses[@]} -ne 0 ]; then
  echo "FRONT FAIL: ${misses[*]}"
  exit 1
fi
echo "FRONT PASS"
