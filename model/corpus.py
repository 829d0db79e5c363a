"""Throughput corpus generator"""

import argparse
import random
import sys
from pathlib import Path

import lz4.block

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lz4_block  # noqa: E402

SEED = 20481
BLOCKS = 8
BLOCK_BYTES = lz4_block.BLOCK_BYTES
CORPUS_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases" / "corpus"

HOSTS = [f"{role}-{number:02d}" for role in ("web", "api", "db", "cache", "queue") for number in range(1, 7)]
REGIONS = ["eu-west-1", "eu-central-1", "us-east-2", "ap-south-1"]
LEVELS = ["INFO"] * 12 + ["DEBUG"] * 5 + ["WARN"] * 2 + ["ERROR"]
METHODS = ["GET"] * 6 + ["POST"] * 3 + ["PUT", "DELETE"]
PATHS = [
    "/api/v2/orders", "/api/v2/orders/{id}", "/api/v2/users/{id}", "/api/v2/users/{id}/cart",
    "/api/v1/search", "/api/v1/catalog/items/{id}", "/health", "/metrics", "/api/v2/payments/{id}",
    "/static/js/app.{id}.js", "/api/v2/sessions", "/api/v1/inventory/{id}/stock",
]
STATUSES = [200] * 20 + [201, 204, 301, 304, 400, 404, 404, 500, 503]
COMPONENTS = ["http", "db.pool", "cache", "auth", "sched", "queue.consumer", "gc"]
MESSAGES = {
    "db.pool": ["acquired connection", "released connection", "slow query", "pool resized"],
    "cache": ["hit", "miss", "evicted", "refreshed"],
    "auth": ["token validated", "token expired", "session created", "login failed"],
    "sched": ["job started", "job finished", "job retried", "lease renewed"],
    "queue.consumer": ["batch committed", "rebalance started", "offset reset", "message acked"],
    "gc": ["young collection", "mixed collection", "heap resized"],
}
TABLES = ["orders", "users", "sessions", "items", "payments", "inventory"]
CURRENCIES = ["EUR", "USD", "GBP", "INR"]
IDS = 64
ITEMS = 32
SIZES = [512, 1024, 2048, 4096, 8192, 16384, 173, 2213, 4810, 9117, 12023]
FRESH_IDS = 0.1


class RecordWriter:
    def __init__(self, rng):
        self.rng = rng
        self.millis = rng.randrange(8 * 3600 * 1000, 9 * 3600 * 1000)
        self.request = rng.randrange(100000, 900000)
        self.order = rng.randrange(10000, 90000)
        self.catalogue = [(f"SKU-{rng.randrange(10000, 99999)}", rng.randrange(199, 49999)) for _ in range(ITEMS)]
        self.recent = [rng.randrange(1000, 99999) for _ in range(IDS)]

    def identifier(self):
        # Reuse recent identifiers, as real traffic does, and replace one now and then.
        if self.rng.random() < FRESH_IDS:
            self.recent[self.rng.randrange(IDS)] = self.rng.randrange(1000, 99999)
        return self.rng.choice(self.recent)

    def stamp(self):
        self.millis += self.rng.choice((0, 1, 1, 2, 3, 5, 8, 13, 40))
        seconds, millis = divmod(self.millis, 1000)
        minutes, seconds = divmod(seconds, 60)
        hours, minutes = divmod(minutes, 60)
        return f"{hours:02d}:{minutes:02d}:{seconds:02d}.{millis:03d}"

    def http_line(self):
        rng = self.rng
        self.request += rng.randrange(1, 4)
        path = rng.choice(PATHS).replace("{id}", str(self.identifier()))
        status = rng.choice(STATUSES)
        size = rng.choice(SIZES) if status < 300 else rng.choice((0, 153, 312))
        latency = int(rng.expovariate(1 / 18.0))
        return (f"{self.stamp()} {rng.choice(HOSTS)} {rng.choice(LEVELS):<5} http: "
                f"req={self.request:07d} method={rng.choice(METHODS)} path={path} "
                f"status={status} bytes={size} ms={latency}\n")

    def event_line(self):
        rng = self.rng
        component = rng.choice(COMPONENTS[1:])
        fields = [f"{self.stamp()} {rng.choice(HOSTS)} {rng.choice(LEVELS):<5} {component}: "
                  f"{rng.choice(MESSAGES[component])}"]
        if component == "db.pool":
            fields.append(f"table={rng.choice(TABLES)} active={rng.randrange(0, 64)} idle={rng.randrange(0, 16)}")
        elif component == "cache":
            fields.append(f"key=user:{self.identifier()} ttl={rng.choice((60, 300, 900, 3600))}")
        elif component == "queue.consumer":
            fields.append(f"partition={rng.randrange(0, 24)} offset={rng.randrange(10**6, 10**7)}")
        elif component == "gc":
            fields.append(f"pause_ms={rng.uniform(0.5, 40):.2f} heap_mb={rng.randrange(512, 4096)}")
        else:
            fields.append(f"user={self.identifier()} region={rng.choice(REGIONS)}")
        return " ".join(fields) + "\n"

    def table_row(self):
        rng = self.rng
        self.order += 1
        item, price = rng.choice(self.catalogue)
        quantity = rng.choice((1, 1, 1, 1, 2, 2, 3, 5))
        host = rng.choice(HOSTS)
        region = HOSTS.index(host) % len(REGIONS)
        return (f"{self.order},{host},{REGIONS[region]},{item},"
                f"{quantity},{price / 100:.2f},{quantity * price / 100:.2f},{CURRENCIES[region]},"
                f"{rng.choice(('OK', 'OK', 'OK', 'PENDING', 'FAILED'))}\n")

    def block(self, table):
        text = bytearray()
        while len(text) < BLOCK_BYTES:
            if table:
                text += self.table_row().encode()
            elif self.rng.random() < 0.6:
                text += self.http_line().encode()
            else:
                text += self.event_line().encode()
        return bytes(text[:BLOCK_BYTES])


def generate():
    """Return a list of (compressed block, decoded block)."""
    rng = random.Random(SEED)
    writer = RecordWriter(rng)
    corpus = []
    for number in range(BLOCKS):
        decoded = writer.block(number % 4 == 3)
        compressed = lz4.block.compress(decoded, store_size=False)
        corpus.append((compressed, decoded))
    return corpus


def offset_class(offset):
    if offset < 16:
        return "1-15"
    if offset < 32:
        return "16-31"
    if offset == 32:
        return "32"
    if offset < 192:
        return "33-191"
    return "192+"


OFFSET_CLASSES = ["1-15", "16-31", "32", "33-191", "192+"]


def statistics(corpus):
    """Return the corpus statistics as text lines."""
    lines = ["# Generated by model/corpus.py from its fixed seed; regenerate with make corpus.", ""]
    lines.append(f"{'block':>5} {'compressed':>10} {'decoded':>8} {'ratio':>6} {'sequences':>9} "
                 f"{'literals':>9} {'match':>7} {'seq_len':>7}")
    histogram = dict.fromkeys(OFFSET_CLASSES, 0)
    totals = {"compressed": 0, "decoded": 0, "sequences": 0, "literals": 0, "matches": 0, "matched": 0}
    for number, (compressed, decoded) in enumerate(corpus):
        table = lz4_block.sequence_table(compressed)
        literals = sum(entry[0] for entry in table)
        matches = [entry for entry in table if entry[2]]
        matched = sum(entry[2] for entry in matches)
        for entry in matches:
            histogram[offset_class(entry[1])] += 1
        lines.append(f"{number:>5} {len(compressed):>10} {len(decoded):>8} "
                     f"{len(decoded) / len(compressed):>6.3f} {len(table):>9} "
                     f"{literals / len(table):>9.2f} {matched / max(len(matches), 1):>7.2f} "
                     f"{len(decoded) / len(table):>7.2f}")
        totals["compressed"] += len(compressed)
        totals["decoded"] += len(decoded)
        totals["sequences"] += len(table)
        totals["literals"] += literals
        totals["matches"] += len(matches)
        totals["matched"] += matched

    sequences = totals["sequences"]
    lines += [
        "",
        f"blocks                  {len(corpus)}",
        f"decoded bytes           {totals['decoded']}",
        f"compressed bytes        {totals['compressed']}",
        f"ratio                   {totals['decoded'] / totals['compressed']:.3f}",
        f"sequences per block     {sequences / len(corpus):.1f}",
        f"mean literal run        {totals['literals'] / sequences:.2f}",
        f"mean match length       {totals['matched'] / totals['matches']:.2f}",
        f"mean sequence length    {totals['decoded'] / sequences:.2f}",
        "",
        "offset class  matches  share",
    ]
    for name in OFFSET_CLASSES:
        lines.append(f"{name:<12} {histogram[name]:>8} {histogram[name] / totals['matches']:>6.1%}")
    return lines


def memh_bytes(data):
    return "".join(f"{byte:02x}\n" for byte in data)


def render(corpus):
    """Return the corpus files as a dict of name to text."""
    index = "".join(f"{len(compressed):08x}\n{len(decoded):08x}\n" for compressed, decoded in corpus)
    return {
        "blocks.memh": memh_bytes(b"".join(compressed for compressed, _ in corpus)),
        "index.memh": index,
        "decoded.memh": memh_bytes(b"".join(decoded for _, decoded in corpus)),
        "stats.txt": "\n".join(statistics(corpus)) + "\n",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CORPUS_DIR)
    arguments = parser.parse_args()

    # generate and check every block against the model
    corpus = generate()
    for number, (compressed, decoded) in enumerate(corpus):
        error, output = lz4_block.decode(compressed)
        if error or output != decoded:
            sys.exit(f"corpus: block {number} does not decode to its source (error {error})")
        print(f"corpus: block {number} {len(decoded)} -> {len(compressed)} bytes")

    # write files
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in render(corpus).items():
        (arguments.out / name).write_text(text)
        print(f"corpus: wrote {arguments.out / name}")
    print("\n".join(statistics(corpus)[2:]))


if __name__ == "__main__":
    main()
