"""Decoder cycle model"""

import argparse
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lz4_block  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORPUS_DIR = ROOT / "tests" / "cases" / "corpus"
WORD_BYTES = 16
BANKS = 4


@dataclass(frozen=True)
class Config:
    lanes: int = 32

    # remedies
    parser_pairs: bool = False
    window_lengths: bool = False
    dual_issue: bool = False
    bank_schedule: bool = False
    rtl_parser: bool = False
    long_runs: bool = False
    register_reuse: bool = False
    second_parks: bool = True
    pack: bool = False
    decisions: int = 1
    # The copy engine holds this many descriptors and takes in one a cycle (0 for no limit).
    intake_buffer: int = 0
    # A second piece follows only a copy's last chunk.
    pair_after_last: bool = False
    # The pieces of a cycle use one word in each bank, for the reads and for the write.
    word_banks: bool = False
    # A short-period piece that does not end its copy covers whole periods.
    short_multiple: bool = False
    # A word that a piece of the last cycle used is kept in the bank's read register. The keeping
    # piece looks up the merge buffer itself, holds the bank, and refuses the flush of that word.
    reuse_lookup: bool = False

    # queues, buffers and latencies
    merge_entries: int = 32
    merge_reserve: int = 4
    chunk_credits: int = 3
    literal_credits: int = 2
    parser_headroom: int = 0
    replay_entries: int = 16
    fifo_depth: int = 256
    fifo_latency: int = 2
    flush_age: int = 4
    input_bytes: int = 16
    input_buffer: int = 1024
    literal_bytes: int = 16
    window_bytes: int = 32
    visible_after: int = 6
    input_latency: int = 4
    drain_latency: int = 5


@dataclass
class Copy:
    number: int
    block: int
    dest: int
    offset: int
    length: int
    done: int = 0
    tag: int = -1
    woken: bool = False

    @property
    def source_range(self):
        start = self.dest - self.offset
        return start, start + min(self.offset, self.length)


@dataclass
class Chunk:
    copy: Copy
    dest: int
    length: int
    reads: list
    last: bool
    credits: int = 0


@dataclass
class Entry:
    mask: int = 0
    ready: int = -1


@dataclass
class Stats:
    cycles: int = 0
    output_bytes: int = 0
    sequences: int = 0
    parser_busy: int = 0
    parser_pairs: int = 0
    parser_stall_credit: int = 0
    parser_stall_fifo: int = 0
    parser_stall_input: int = 0
    parser_stall_set: int = 0
    chunks: int = 0
    issue_cycles: int = 0
    dual_issues: int = 0
    packed_issues: int = 0
    packed_bytes: int = 0
    decisions: int = 0
    last_beat: int = 0
    parks: int = 0
    retries: int = 0
    retries_failed: int = 0
    retries_idle_failed: int = 0
    stall_credit: int = 0
    stall_bank_hold: int = 0
    stall_bank: int = 0
    bank_delays: int = 0
    stall_replay_full: int = 0
    bank_reads: int = 0
    bank_reads_saved: int = 0
    bank_flushes: int = 0
    flush_waits: int = 0
    peak_merge: int = 0
    peak_merge_reserved: int = 0
    peak_replay: int = 0
    peak_fifo: int = 0
    block_done: list = field(default_factory=list)
    dual_misses: dict = field(default_factory=lambda: defaultdict(int))
    copy_idle: dict = field(default_factory=lambda: defaultdict(int))


def load_corpus(directory=CORPUS_DIR):
    """Return the corpus blocks as a list of compressed byte strings."""
    def read(name):
        path = directory / name
        if not path.exists():
            sys.exit(f"cycle model: {path} is missing; run make corpus")
        return [int(line, 16) for line in path.read_text().split()]

    index = read("index.memh")
    data = bytes(read("blocks.memh"))
    blocks = []
    position = 0
    for number in range(0, len(index), 2):
        blocks.append(data[position:position + index[number]])
        position += index[number]
    if position != len(data):
        sys.exit("cycle model: index.memh does not cover blocks.memh")
    return blocks


def length_bytes(length):
    return 0 if length < 15 else 1 + (length - 15) // 255


def parser_cost(sequence, config):
    literal_extra = length_bytes(sequence.literals)
    match_extra = length_bytes(sequence.match - 4) if sequence.match else 0
    if config.rtl_parser:
        # The token's cycle takes up to 14 literals, the offset and one guessed match-length byte.
        # A guess of 255 costs a redirect cycle, and every further length byte a cycle.
        match_cycles = 0 if match_extra <= 1 else match_extra
        if sequence.literals < 15:
            return 1 + match_cycles
        literal_cycles = -(-sequence.literals // config.literal_bytes)
        if config.long_runs:
            # The first literal-length byte is decoded with the token, and the offset is taken
            # with the last literal piece.
            return literal_extra + literal_cycles + match_extra
        return 1 + literal_extra + literal_cycles + (1 if sequence.match else 0) + match_extra
    if config.window_lengths:
        literal_extra = max(literal_extra - 1, 0)
        match_extra = max(match_extra - 1, 0)
    literal_cycles = max(1, -(-sequence.literals // config.literal_bytes))
    return literal_cycles + literal_extra + match_extra


def bank_of(block, word):
    return block % 2, word % BANKS


class Simulator:
    def __init__(self, blocks, config):
        self.config = config
        self.stats = Stats()
        self.blocks = []
        for compressed in blocks:
            sequences = lz4_block.parse(compressed)
            self.blocks.append((compressed, sequences, sum(s.literals + s.match for s in sequences)))

        # parser state
        self.parse_block = 0
        self.parse_index = 0
        self.parse_step = 0
        self.parse_started = -1
        self.input_arrived = 0
        self.input_consumed = 0
        self.input_total = sum(len(compressed) for compressed, _, _ in self.blocks)
        self.set_release = [0, 0]
        self.fifo = deque()
        self.copy_number = 0

        # copy engine state
        self.current = None
        self.decided = False
        self.pair = None
        self.parked = []
        self.unfinished = {}
        self.events = defaultdict(list)
        self.reads_at = defaultdict(set)
        self.uses_at = defaultdict(dict)
        self.kept_at = defaultdict(set)
        self.previous_words = set()
        self.current_words = set()
        self.taken_in = 0
        self.held_words = {}
        self.block_copies = [0] * len(blocks)
        self.block_end_seen = [False] * len(blocks)
        self.block_entries = [0] * len(blocks)
        self.block_complete = [None] * len(blocks)
        self.drain_free_at = 0

        # merge buffer and history
        self.entries = {}
        self.reserved = 0
        self.flush_queues = defaultdict(deque)
        self.visible = [[None] * lz4_block.BLOCK_BYTES for _ in blocks]

    # merge buffer
    def free_entries(self):
        return self.config.merge_entries - len(self.entries) - self.reserved

    def write_bytes(self, block, start, length, cycle):
        visible = self.visible[block]
        for position in range(start, start + length):
            if visible[position] is not None:
                raise AssertionError(f"block {block} byte {position} written twice")
            visible[position] = cycle + 1

        for word in range(start // WORD_BYTES, (start + length - 1) // WORD_BYTES + 1):
            low = max(start, word * WORD_BYTES) - word * WORD_BYTES
            high = min(start + length, (word + 1) * WORD_BYTES) - word * WORD_BYTES
            key = (block, word)
            entry = self.entries.get(key)
            if entry is None:
                entry = self.entries[key] = Entry()
                self.block_entries[block] += 1
            entry.mask |= ((1 << high) - 1) ^ ((1 << low) - 1)
            if entry.mask == 0xFFFF:
                self.mark_ready(key, entry, cycle + 1)

    def mark_ready(self, key, entry, cycle):
        entry.ready = cycle
        self.flush_queues[bank_of(*key)].append(key)

    def flush_banks(self, cycle):
        reads = self.reads_at.pop(cycle, set())
        kept = self.kept_at.pop(cycle, set())
        self.uses_at.pop(cycle, None)
        for bank, queue in self.flush_queues.items():
            if not queue:
                continue
            key = queue[0]
            entry = self.entries[key]
            if entry.ready > cycle:
                continue
            if bank in reads or key in kept:
                self.stats.flush_waits += 1
                continue
            queue.popleft()
            del self.entries[key]
            self.block_entries[key[0]] -= 1
            self.stats.bank_flushes += 1

    def flush_held(self, bank, read_cycle):
        # A flush that has waited flush_age cycles takes the bank from the next read.
        queue = self.flush_queues.get(bank)
        if not queue:
            return False
        return read_cycle - self.entries[queue[0]].ready >= self.config.flush_age

    # copy engine
    def next_chunk(self, copy, room=None):
        lanes = self.config.lanes
        room = lanes if room is None else room
        start, _ = copy.source_range
        remainder = copy.done % copy.offset
        if copy.offset <= lanes:
            length = min(room, copy.length - copy.done)
            if self.config.short_multiple and length < copy.length - copy.done:
                length = copy.offset * (length // copy.offset)
            reads = [] if copy.done else [(start, min(copy.offset, copy.length))]
        else:
            length = min(room, copy.length - copy.done, copy.offset - remainder)
            reads = [(start + remainder, length)]
        return Chunk(copy, copy.dest + copy.done, length, reads,
                     copy.done + length == copy.length)

    def read_words(self, chunk, cycle):
        """Return the banks that the chunk reads and the words served without a bank access."""
        words = []
        for start, length in chunk.reads:
            for word in range(start // WORD_BYTES, (start + length - 1) // WORD_BYTES + 1):
                low = max(start, word * WORD_BYTES)
                high = min(start + length, (word + 1) * WORD_BYTES)
                words.append((word, low, high))

        banks = []
        saved = 0
        block = chunk.copy.block
        for word, low, high in words:
            if (self.config.bank_schedule or self.config.register_reuse) and \
                    self.word_on_hand(block, word, low, high, cycle):
                saved += 1
                continue
            banks.append(bank_of(block, word))
        return banks, saved, words

    def word_on_hand(self, block, word, low, high, cycle):
        if self.config.reuse_lookup:
            return (block, word) in self.previous_words
        visible = self.visible[block]
        held = self.held_words.get((block, word))
        if held is not None and all(visible[p] is not None and visible[p] <= held for p in range(low, high)):
            return True
        if not self.config.bank_schedule:
            return False
        return (block, word) in self.entries and all(
            visible[p] is not None and visible[p] <= cycle + 1 for p in range(low, high))

    def blocker(self, copy):
        start, end = copy.source_range
        youngest = None
        for other in self.unfinished.values():
            if other.number >= copy.number or other.block != copy.block:
                continue
            if other.dest < end and start < other.dest + other.length:
                if youngest is None or other.number > youngest.number:
                    youngest = other
        return youngest

    def banks_busy(self, banks, read_cycle):
        reads = self.reads_at.get(read_cycle, ())
        for bank in banks:
            if bank in reads:
                return "bank"
            if self.flush_held(bank, read_cycle):
                return "hold"
        return None

    def try_issue(self, chunk, cycle, second=False):
        """Issue the chunk if credits and banks allow; returns a stall reason or None."""
        config = self.config
        oldest = min(self.unfinished) if self.unfinished else chunk.copy.number
        need = config.chunk_credits
        if chunk.copy.number > oldest:
            need += config.merge_reserve
        if self.free_entries() < need:
            return "credit"

        # A second chunk whose read meets a busy bank can take the next cycle, one cycle late.
        banks, saved, words = self.read_words(chunk, cycle)
        delay = 0
        if config.word_banks:
            busy, banks, saved = self.word_uses(chunk, words, banks, saved, cycle + 1)
        else:
            busy = self.banks_busy(banks, cycle + 1)
        if busy:
            if config.word_banks or not (second and config.bank_schedule) or self.banks_busy(banks, cycle + 2):
                return busy
            delay = 1

        # check the source bytes against what is visible
        visible = self.visible[chunk.copy.block]
        for start, length in chunk.reads:
            for position in range(start, start + length):
                if visible[position] is None or visible[position] > cycle:
                    raise AssertionError(f"copy {chunk.copy.number} reads byte {position} before it is written")

        # issue
        # Reserve the full credit, and return what the chunk's new words do not need a cycle later.
        self.reserved += config.chunk_credits
        chunk.credits = sum((chunk.copy.block, word) not in self.entries
                            for word in range(chunk.dest // WORD_BYTES, (chunk.dest + chunk.length - 1) // WORD_BYTES + 1))
        self.events[cycle + 1].append(("return", chunk))
        self.reads_at[cycle + 1 + delay].update(banks)
        self.stats.bank_reads += len(banks)
        self.stats.bank_reads_saved += saved
        self.stats.bank_delays += delay
        self.stats.chunks += 1
        held = {(chunk.copy.block, word): cycle + 1 + delay for word, _, _ in words}
        if config.word_banks:
            block = chunk.copy.block
            for word, _, _ in words:
                self.uses_at[cycle + 1][bank_of(block, word)] = (block, word)
                if (block, word) in self.previous_words:
                    self.kept_at[cycle + 1].add((block, word))
                self.current_words.add((block, word))
        if self.pair is not None:
            self.held_words.update(held)
        else:
            self.held_words = held
        self.events[cycle + 5 + delay].append(("write", chunk))
        if chunk.last:
            self.events[cycle + config.visible_after + delay].append(("complete", chunk.copy))
        chunk.copy.done += chunk.length
        self.unfinished[chunk.copy.number] = chunk.copy
        return None

    def word_uses(self, chunk, words, banks, saved, read_cycle):
        """Check the words of a piece against the other piece's words and the urgent flushes."""
        block = chunk.copy.block
        uses = self.uses_at.get(read_cycle, {})
        reads = []
        for word, _, _ in words:
            bank = bank_of(block, word)
            if uses.get(bank, (block, word)) != (block, word):
                return "bank", banks, saved
            if self.flush_held(bank, read_cycle):
                return "hold", banks, saved
            if bank in banks and uses.get(bank) != (block, word):
                reads.append(bank)
        return None, reads, saved + len(banks) - len(reads)

    def pop_fifo(self):
        self.fifo.popleft()
        if self.config.intake_buffer:
            self.taken_in -= 1

    def candidate(self, cycle):
        woken = [copy for copy in self.parked if copy.woken]
        if woken:
            return min(woken, key=lambda copy: copy.number), "woken"
        if self.fifo and self.fifo[0][0] <= cycle and (not self.config.intake_buffer or self.taken_in > 0):
            return self.fifo[0][1], "fifo"
        if self.parked:
            return min(self.parked, key=lambda copy: copy.number), "idle"
        return None, None

    def decide(self, cycle, first):
        """Run one decision and return the chunk it issued, if any."""
        stats = self.stats
        config = self.config
        half = config.lanes // 2
        pack = config.pack and first is not None
        room = config.lanes - first.length if pack else None
        if first is None:
            self.decided = False
        can_decide = not pack or config.decisions >= 2 or not self.decided

        # next chunk of the copy in progress
        if self.current is not None:
            if pack and config.pair_after_last:
                return self.missed("same copy")
            if pack:
                chunk = self.next_chunk(self.current, room)
            else:
                chunk = self.next_chunk(self.current)
                if first is not None and chunk.length > half:
                    return self.missed("long")
            reason = self.try_issue(chunk, cycle, first is not None and not pack)
            if reason is not None:
                if first is None:
                    self.count_stall(reason)
                return self.missed(reason)
            if chunk.last:
                self.current = None
            return chunk

        if not can_decide:
            return self.missed("decision")
        copy, source = self.candidate(cycle)
        if copy is None:
            return self.missed("empty")
        self.decided = True
        stats.decisions += 1

        # block end marker
        if isinstance(copy, int):
            if first is None or pack:
                self.pop_fifo()
                self.block_end_seen[copy] = True
            return self.missed("end")

        if pack:
            chunk = self.next_chunk(copy, room)
            if chunk.length == 0:
                return self.missed("phase")
            # The pair writes one destination window of four words, one word a partition.
            if config.word_banks:
                outside = copy.block != first.copy.block
                taken = {}
                for piece in (first, chunk):
                    for word in range(piece.dest // WORD_BYTES, (piece.dest + piece.length - 1) // WORD_BYTES + 1):
                        outside = outside or taken.setdefault(word % BANKS, word) != word
                if outside:
                    return self.missed("span")
            elif copy.block != first.copy.block or \
                    (chunk.dest + chunk.length - 1) // WORD_BYTES - first.dest // WORD_BYTES >= BANKS:
                return self.missed("span")
        else:
            chunk = self.next_chunk(copy)
            if first is not None and chunk.length > half:
                return self.missed("long")

        # replay decision
        blocker = self.blocker(copy)
        if blocker is not None:
            if first is not None and not (pack and config.second_parks):
                return self.missed("blocked")
            if source == "fifo":
                if len(self.parked) >= config.replay_entries:
                    stats.stall_replay_full += 1
                    self.miss = "replay full"
                    return None
                self.pop_fifo()
                self.parked.append(copy)
                self.unfinished[copy.number] = copy
                stats.parks += 1
                stats.peak_replay = max(stats.peak_replay, len(self.parked))
                self.miss = "park"
            else:
                stats.retries += 1
                if source == "woken":
                    stats.retries_failed += 1
                    self.miss = "failed retry"
                else:
                    stats.retries_idle_failed += 1
                    self.miss = "empty"
            copy.tag = blocker.number
            copy.woken = False
            return None

        reason = self.try_issue(chunk, cycle, first is not None and not pack)
        if reason is not None:
            if first is None:
                self.count_stall(reason)
            return self.missed(reason)
        if source == "fifo":
            self.pop_fifo()
        else:
            self.parked.remove(copy)
            stats.retries += 1
        if not chunk.last:
            self.current = copy
        return chunk

    def missed(self, reason):
        self.miss = reason

    def count_stall(self, reason):
        if reason == "credit":
            self.stats.stall_credit += 1
        elif reason == "hold":
            self.stats.stall_bank_hold += 1
        else:
            self.stats.stall_bank += 1

    def copy_engine(self, cycle):
        self.miss = None
        self.pair = None
        self.previous_words = self.current_words
        self.current_words = set()
        config = self.config
        if config.intake_buffer and self.taken_in < config.intake_buffer and len(self.fifo) > self.taken_in \
                and self.fifo[self.taken_in][0] <= cycle:
            self.taken_in += 1
        first = self.decide(cycle, None)
        if first is None:
            self.stats.copy_idle[self.miss] += 1
            return
        self.stats.issue_cycles += 1

        # second piece in the lanes that the first leaves
        if self.config.pack and first.length < self.config.lanes:
            self.miss = None
            self.pair = first
            second = self.decide(cycle, first)
            if second is not None:
                self.stats.packed_issues += 1
                self.stats.packed_bytes += second.length
            else:
                self.stats.dual_misses[self.miss] += 1
            return

        # second chunk when both fit in half the lanes
        if self.config.dual_issue and first.length <= self.config.lanes // 2:
            self.miss = None
            if self.decide(cycle, first) is not None:
                self.stats.dual_issues += 1
            else:
                self.stats.dual_misses[self.miss] += 1

    # parser
    def parser(self, cycle):
        config = self.config
        stats = self.stats
        self.input_arrived = min(self.input_arrived + config.input_bytes,
                                 self.input_consumed + config.input_buffer, self.input_total)
        if self.parse_block >= len(self.blocks):
            return
        block = self.parse_block
        if self.parse_index == 0 and self.parse_step == 0 and not self.block_started(block, cycle):
            stats.parser_stall_set += 1
            return

        _, sequences, _ = self.blocks[block]
        if self.parse_index == len(sequences):
            self.push_end(block, cycle)
            return

        taken = self.parse_one(block, sequences, cycle, paired=False)
        if taken == "done" and config.parser_pairs and self.parse_index < len(sequences):
            if self.parse_one(block, sequences, cycle, paired=True) == "done":
                stats.parser_pairs += 1

    def block_started(self, block, cycle):
        release = self.set_release[block % 2]
        if release is None:
            return self.parse_started == block
        if cycle < release:
            return False
        self.set_release[block % 2] = None
        self.parse_started = block
        return True

    def push_end(self, block, cycle):
        if len(self.fifo) >= self.config.fifo_depth:
            self.stats.parser_stall_fifo += 1
            return
        self.fifo.append((cycle + self.config.fifo_latency, block))
        self.parse_block += 1
        self.parse_index = 0
        self.parse_step = 0

    def parse_one(self, block, sequences, cycle, paired):
        config = self.config
        stats = self.stats
        sequence = sequences[self.parse_index]
        cost = parser_cost(sequence, config)
        compressed = sequence.control_bytes + sequence.literals

        if paired:
            previous = sequences[self.parse_index - 1]
            if cost != 1 or parser_cost(previous, config) != 1:
                return "wait"
            if previous.control_bytes + previous.literals + compressed > config.window_bytes:
                return "wait"

        # input bytes for the whole sequence must be in the buffer at its first step
        if self.parse_step == 0 and self.input_consumed + compressed > self.input_arrived:
            if not paired:
                stats.parser_stall_input += 1
            return "wait"

        # literal write of up to 16 bytes
        written = self.parse_step * config.literal_bytes
        if written < sequence.literals:
            if self.free_entries() < config.merge_reserve + config.literal_credits + config.parser_headroom:
                if not paired:
                    stats.parser_stall_credit += 1
                return "wait"

        last = self.parse_step == cost - 1
        if last and sequence.match and len(self.fifo) >= config.fifo_depth:
            if not paired:
                stats.parser_stall_fifo += 1
            return "wait"

        if written < sequence.literals:
            length = min(config.literal_bytes, sequence.literals - written)
            self.write_bytes(block, sequence.dest - sequence.literals + written, length, cycle)
        if self.parse_step == 0:
            self.input_consumed += compressed
        if not paired:
            stats.parser_busy += 1
        self.parse_step += 1
        if not last:
            return "busy"

        # descriptor push
        if sequence.match:
            copy = Copy(self.copy_number, block, sequence.dest, sequence.offset, sequence.match)
            self.copy_number += 1
            self.block_copies[block] += 1
            self.fifo.append((cycle + config.fifo_latency, copy))
            stats.peak_fifo = max(stats.peak_fifo, len(self.fifo))
        stats.sequences += 1
        self.parse_index += 1
        self.parse_step = 0
        return "done"

    # events and block completion
    def retire(self, cycle):
        for kind, item in self.events.pop(cycle, []):
            if kind == "return":
                self.reserved -= self.config.chunk_credits - item.credits
            elif kind == "write":
                self.reserved -= item.credits
                self.write_bytes(item.copy.block, item.dest, item.length, cycle)
            else:
                del self.unfinished[item.number]
                self.block_copies[item.block] -= 1
                for copy in self.parked:
                    if copy.tag == item.number:
                        copy.woken = True

        for block, end_seen in enumerate(self.block_end_seen):
            if not end_seen or self.block_complete[block] is not None or self.block_copies[block]:
                continue

            # flush the last partial word as it is
            for key, entry in self.entries.items():
                if key[0] == block and entry.ready < 0:
                    self.mark_ready(key, entry, cycle)
            if self.block_entries[block] == 0:
                self.block_complete[block] = cycle
                length = self.blocks[block][2]
                drain_start = max(cycle, self.drain_free_at)
                self.drain_free_at = drain_start + max(1, -(-length // 32))
                self.set_release[block % 2] = self.drain_free_at

    def run(self, limit=2_000_000):
        stats = self.stats
        cycle = 0
        progress = (0, 0)
        idle_since = 0
        while self.block_complete[-1] is None:
            self.retire(cycle)
            self.flush_banks(cycle)
            self.copy_engine(cycle)
            self.parser(cycle)

            occupancy = len(self.entries)
            stats.peak_merge = max(stats.peak_merge, occupancy)
            stats.peak_merge_reserved = max(stats.peak_merge_reserved, occupancy + self.reserved)
            if self.free_entries() < 0:
                raise AssertionError(f"merge buffer over-committed at cycle {cycle}")

            now = (stats.chunks + stats.sequences + stats.bank_flushes, sum(b is not None for b in self.block_complete))
            if now != progress:
                progress = now
                idle_since = cycle
            elif cycle - idle_since > 5000:
                raise RuntimeError(f"no progress since cycle {idle_since}: deadlock")
            cycle += 1
            if cycle > limit:
                raise RuntimeError("cycle limit reached")

        stats.cycles = cycle
        stats.last_beat = self.drain_free_at + self.config.input_latency + self.config.drain_latency
        stats.output_bytes = sum(length for _, _, length in self.blocks)
        stats.block_done = list(self.block_complete)
        self.check()
        return stats

    def check(self):
        for block, (compressed, _, length) in enumerate(self.blocks):
            missing = sum(value is None for value in self.visible[block][:length])
            if missing:
                raise AssertionError(f"block {block}: {missing} bytes never written")
        if self.entries or self.parked or self.unfinished or self.fifo:
            raise AssertionError("state left over at the end of the run")


def bounds(stats):
    output = stats.output_bytes
    return {
        "sequence": output / stats.sequences,
        "parser": output / stats.parser_busy,
        "issue": output / stats.issue_cycles,
        "bank": output / ((stats.bank_reads + stats.bank_flushes) / BANKS),
    }


def summary(name, stats):
    limit = bounds(stats)
    return {
        "case": name,
        "rate": stats.output_bytes / stats.cycles,
        "beat rate": stats.output_bytes / stats.last_beat,
        **{f"{key} bound": value for key, value in limit.items()},
        "lowest": min((key for key in limit if key != "sequence"), key=limit.get),
        "cycles": stats.cycles,
        "chunks": stats.chunks,
        "parks": stats.parks,
        "failed retries": stats.retries_failed,
        "copy credit stalls": stats.stall_credit,
        "parser credit stalls": stats.parser_stall_credit,
        "bank holds": stats.stall_bank_hold,
        "peak merge": stats.peak_merge,
        "peak replay": stats.peak_replay,
    }


PAIRS = dict(parser_pairs=True, parser_headroom=3)
ALL = dict(PAIRS, window_lengths=True, dual_issue=True, bank_schedule=True)
CASES = [
    ("16 lanes", Config(lanes=16)),
    ("16 lanes, parser headroom", Config(lanes=16, parser_headroom=3)),
    ("24 lanes", Config(lanes=24)),
    ("32 lanes", Config()),
    ("32, parser pairs, specified credits", Config(parser_pairs=True)),
    ("32, parser pairs", Config(**PAIRS)),
    ("32, parser pairs, window lengths", Config(**PAIRS, window_lengths=True)),
    ("32, dual issue", Config(dual_issue=True)),
    ("32, bank schedule", Config(bank_schedule=True)),
    ("32, parser and dual issue", Config(**PAIRS, window_lengths=True, dual_issue=True)),
    ("32, all remedies", Config(**ALL)),
    ("32, all remedies, 48 entries", Config(**ALL, merge_entries=48)),
    ("24, all remedies", Config(lanes=24, **ALL)),
    ("16, all remedies", Config(lanes=16, **ALL)),
    ("16, RTL parser", Config(lanes=16, rtl_parser=True)),
    ("16, RTL parser, headroom", Config(lanes=16, rtl_parser=True, parser_headroom=3)),
    ("16, RTL parser, packed", Config(lanes=16, rtl_parser=True, parser_headroom=3, pack=True)),
    ("16, RTL parser, packed, schedule", Config(lanes=16, rtl_parser=True, parser_headroom=3, pack=True,
                                                bank_schedule=True)),
    ("16, RTL parser, packed, two decisions", Config(lanes=16, rtl_parser=True, parser_headroom=3, pack=True,
                                                     decisions=2, bank_schedule=True)),
    ("16, long runs, packed, two decisions", Config(lanes=16, rtl_parser=True, long_runs=True, parser_headroom=3,
                                                    pack=True, decisions=2, bank_schedule=True)),
    ("16, long runs, packed, two decisions, reuse", Config(lanes=16, rtl_parser=True, long_runs=True,
                                                           parser_headroom=3, pack=True, decisions=2,
                                                           register_reuse=True)),
    ("16, long runs, packed, two decisions, no reuse", Config(lanes=16, rtl_parser=True, long_runs=True,
                                                              parser_headroom=3, pack=True, decisions=2)),
    ("16, long runs, packed, two decisions, one park", Config(lanes=16, rtl_parser=True, long_runs=True,
                                                              parser_headroom=3, pack=True, decisions=2,
                                                              register_reuse=True, second_parks=False)),
    ("16, long runs, packed, reuse", Config(lanes=16, rtl_parser=True, long_runs=True, parser_headroom=3,
                                            pack=True, register_reuse=True)),
    ("16, packed issue as built", Config(lanes=16, rtl_parser=True, long_runs=True, parser_headroom=3, pack=True,
                                         decisions=2, second_parks=False, intake_buffer=5, pair_after_last=True,
                                         word_banks=True, short_multiple=True, register_reuse=True,
                                         reuse_lookup=True)),
    ("16, pairs, packed, schedule", Config(lanes=16, **PAIRS, rtl_parser=True, pack=True, bank_schedule=True)),
    ("16, pairs, packed, two decisions", Config(lanes=16, **PAIRS, rtl_parser=True, pack=True, decisions=2,
                                                bank_schedule=True)),
]


def report_detail(stats):
    lines = [
        f"  sequences {stats.sequences}, parser busy {stats.parser_busy} cycles, pairs {stats.parser_pairs}",
        f"  parser stalls: credit {stats.parser_stall_credit}, fifo {stats.parser_stall_fifo}, "
        f"input {stats.parser_stall_input}, set {stats.parser_stall_set}",
        f"  chunks {stats.chunks} in {stats.issue_cycles} issue cycles, dual {stats.dual_issues}, "
        f"packed {stats.packed_issues} ({stats.packed_bytes} bytes), decisions {stats.decisions}",
        f"  parks {stats.parks}, retries {stats.retries}, failed on wake-up {stats.retries_failed}, "
        f"failed when idle {stats.retries_idle_failed}, replay full {stats.stall_replay_full}",
        f"  copy stalls: credit {stats.stall_credit}, bank hold {stats.stall_bank_hold}, "
        f"bank busy {stats.stall_bank}, second chunks delayed {stats.bank_delays}",
        f"  bank reads {stats.bank_reads} (saved {stats.bank_reads_saved}), flushes {stats.bank_flushes}, "
        f"flush waits {stats.flush_waits}",
        f"  copy engine idle: {dict(sorted(stats.copy_idle.items()))}",
        f"  second chunk missed: {dict(sorted(stats.dual_misses.items()))}",
        f"  peaks: merge {stats.peak_merge} entries ({stats.peak_merge_reserved} with credits), "
        f"replay {stats.peak_replay}, fifo {stats.peak_fifo}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corpus", type=Path, default=CORPUS_DIR)
    parser.add_argument("--case", action="append", help="run only the named cases")
    arguments = parser.parse_args()

    names = [name for name, _ in CASES]
    for name in arguments.case or []:
        if name not in names:
            sys.exit(f"cycle model: no case named {name!r}; cases are {', '.join(names)}")

    blocks = load_corpus(arguments.corpus)
    print(f"cycle model: {len(blocks)} blocks, {sum(len(b) for b in blocks)} compressed bytes")
    rows = []
    for name, config in CASES:
        if arguments.case and name not in arguments.case:
            continue
        print(f"cycle model: running {name}", flush=True)
        stats = Simulator(blocks, config).run()
        row = summary(name, stats)
        rows.append(row)
        print(f"  {row['rate']:.2f} bytes a cycle in {stats.cycles} cycles, {row['beat rate']:.2f} to the last "
              f"output beat in {stats.last_beat}; bounds parser "
              f"{row['parser bound']:.2f}, issue {row['issue bound']:.2f}, bank {row['bank bound']:.2f}")
        print("\n".join(report_detail(stats)), flush=True)

    print()
    # summary table
    print(f"{'case':<36} {'B/cyc':>6} {'beat':>6} {'seq':>6} {'parser':>6} {'issue':>6} {'bank':>6} {'lowest':>6} "
          f"{'replay':>6} {'credit':>6} {'hold':>5} {'merge':>5} {'parked':>6} {'parser credit':>13}")
    for row in rows:
        print(f"{row['case']:<36} {row['rate']:>6.2f} {row['beat rate']:>6.2f} {row['sequence bound']:>6.2f} {row['parser bound']:>6.2f} "
              f"{row['issue bound']:>6.2f} {row['bank bound']:>6.2f} {row['lowest']:>6} "
              f"{row['failed retries'] + row['parks']:>6} {row['copy credit stalls']:>6} {row['bank holds']:>5} "
              f"{row['peak merge']:>5} {row['peak replay']:>6} {row['parser credit stalls']:>13}")


if __name__ == "__main__":
    main()
