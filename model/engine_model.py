#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field

try:
    from model import fp32
except ImportError:
    import fp32

MAX_LENGTH = 128
MAX_TARGETS = 12
ENTRIES_PER_BEAT = 5
ENTRY_BITS = 48
BEAT_BYTES = 32
ROW_BYTES = 1024
ROW_MASK = 0xFFFFF
REGION_MASK = 0x3FFFFF
WORD_MASK = 0xFFFFFFFF
COUNTER_MAX = 0xFFFFFFFF

ERROR_NONE = 0
ERROR_LEAD = 1
ERROR_PIVOT = 2
ERROR_OVERFLOW = 3

EVENT_ROW_DONE = 1
EVENT_ROW_ERROR = 2
EVENT_REJECTED = 3
EVENT_DESCRIPTOR_DONE = 4

# trace kind field of a row error event, by token error code
TRACE_ERROR_KIND = {ERROR_LEAD: 0, ERROR_PIVOT: 1, ERROR_OVERFLOW: 2}

COUNTER_NAMES = ("DESC_DONE", "ROWS_DONE", "ERR_DESC", "ERR_PIVOT", "ERR_LEAD", "ERR_OVERFLOW")
WRAPPING_COUNTERS = ("DESC_DONE", "ROWS_DONE")


# ENTRIES AND BEATS

def pack_entry(column, value):
    return ((column & 0xFFFF) << 32) | (value & WORD_MASK)


def unpack_entry(bits):
    return (bits >> 32) & 0xFFFF, bits & WORD_MASK


def beat_count(length):
    return (length + ENTRIES_PER_BEAT - 1) // ENTRIES_PER_BEAT


def pack_beats(entries):
    """Beats of a row as (data, mask); bits 255:240 are 0 and the last beat may be partial."""
    beats = []
    for start in range(0, len(entries), ENTRIES_PER_BEAT):
        data = 0
        mask = 0
        for position, (column, value) in enumerate(entries[start:start + ENTRIES_PER_BEAT]):
            data |= pack_entry(column, value) << (ENTRY_BITS * position)
            mask |= 1 << position
        beats.append((data, mask))
    return beats


def unpack_beats(beats, length):
    entries = []
    for i in range(length):
        data = beats[i // ENTRIES_PER_BEAT]
        position = i % ENTRIES_PER_BEAT
        entries.append(unpack_entry((data >> (ENTRY_BITS * position)) & ((1 << ENTRY_BITS) - 1)))
    return entries


def row_address(row_base, row_id):
    return (row_base + (row_id & ROW_MASK) * ROW_BYTES) & WORD_MASK


def region(row_base, row_id):
    """Key of a row in the memory image: the row id itself while ROW_BASE is 0."""
    return ((row_base >> 10) + (row_id & ROW_MASK)) & REGION_MASK


def row_writes(row_base, row_id, entries):
    """Beat writes of one result row as (address, data, mask), in ascending order."""
    address = row_address(row_base, row_id)
    return [((address + BEAT_BYTES * i) & WORD_MASK, data, mask)
            for i, (data, mask) in enumerate(pack_beats(entries))]


# DESCRIPTORS

@dataclass
class Descriptor:
    pivot: int
    pivot_length: int
    targets: list                  # (row id, length)
    rejected: str = None


def encode_descriptor(pivot, pivot_length, targets):
    words = [((pivot_length & 0xFF) << 20) | (pivot & ROW_MASK)]
    for row, length in targets:
        words.append(((length & 0xFF) << 20) | (row & ROW_MASK))
    return words


def parse_descriptor(words):
    pivot = words[0] & ROW_MASK
    pivot_length = (words[0] >> 20) & 0xFF
    targets = [(word & ROW_MASK, (word >> 20) & 0xFF) for word in words[1:]]
    descriptor = Descriptor(pivot, pivot_length, targets)
    rows = [row for row, _ in targets]
    lengths = [pivot_length] + [length for _, length in targets]
    if not targets:
        descriptor.rejected = "no target"
    elif len(targets) > MAX_TARGETS:
        descriptor.rejected = "too many targets"
    elif any(length == 0 or length > MAX_LENGTH for length in lengths):
        descriptor.rejected = "length out of range"
    elif len(set(rows)) != len(rows):
        descriptor.rejected = "target named twice"
    elif pivot in rows:
        descriptor.rejected = "pivot named as a target"
    return descriptor


# MERGE

@dataclass
class RowResult:
    row: int
    entries: list
    length: int                    # token length
    error: int

    @property
    def written(self):
        return self.error in (ERROR_NONE, ERROR_OVERFLOW) and self.length > 0


def reciprocal(pivot_entries):
    """Reciprocal of the pivot lead and the pivot error flag; an empty pivot is an error."""
    if not pivot_entries:
        return 0, 1
    return fp32.recip(pivot_entries[0][1])


def merge(row, target, pivot, recip_bits, pivot_error):
    if pivot_error:
        return RowResult(row, [], 0, ERROR_PIVOT)
    if target[0][0] != pivot[0][0]:
        return RowResult(row, [], 0, ERROR_LEAD)

    multiplier = fp32.mul(target[0][1], recip_bits)
    result = []
    i = 1
    j = 1

    # compare and advance
    while i < len(target) or j < len(pivot):
        if j >= len(pivot) or (i < len(target) and target[i][0] < pivot[j][0]):
            result.append(target[i])
            i += 1
        elif i >= len(target) or pivot[j][0] < target[i][0]:
            result.append((pivot[j][0], fp32.fms(0, multiplier, pivot[j][1])))
            j += 1
        else:
            result.append((target[i][0], fp32.fms(target[i][1], multiplier, pivot[j][1])))
            i += 1
            j += 1

    if len(result) > MAX_LENGTH:
        return RowResult(row, result[:MAX_LENGTH], MAX_LENGTH, ERROR_OVERFLOW)
    return RowResult(row, result, len(result), ERROR_NONE)


# SEQUENTIAL EXECUTION

@dataclass
class DescriptorOutcome:
    descriptor: Descriptor
    pivot_error: bool = False
    results: list = field(default_factory=list)
    events: list = field(default_factory=list)


def trace_row_event(result):
    if result.error == ERROR_NONE:
        return (EVENT_ROW_DONE << 28) | (result.length << 20) | result.row
    return (EVENT_ROW_ERROR << 28) | (TRACE_ERROR_KIND[result.error] << 20) | result.row


class Engine:
    """Sequential semantics of the engine over a memory image.

    memory maps region(row_base, row_id) to the entries stored in that row's region,
    in order. A write replaces the first entries of the list and keeps the rest, as
    the masked beat writes do. Rows whose contents depend on a length that disagrees
    with memory are collected in unchecked, and exact turns false once any
    counter or trace event may depend on them.
    """

    def __init__(self, memory, row_base=0, trace_enable=True):
        self.memory = {key: list(entries) for key, entries in memory.items()}
        self.row_base = row_base & 0xFFFFFC00
        self.trace_enable = trace_enable
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.trace = []
        self.unchecked = set()
        self.exact = True
        self.result_lengths = {}
        self.outcomes = []

    def _count(self, name, amount=1):
        if name in WRAPPING_COUNTERS:
            self.counters[name] = (self.counters[name] + amount) & COUNTER_MAX
        else:
            self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def _emit(self, outcome, event):
        outcome.events.append(event)
        if self.trace_enable:
            self.trace.append(event)

    def _read(self, key, length):
        """Entries of a row as the engine reads them and whether they are predictable."""
        stored = self.memory.get(key, [])
        if len(stored) < length or key in self.unchecked:
            return (stored + [(0, 0)] * length)[:length], False
        return stored[:length], True

    def submit(self, words, row_base=None):
        descriptor = parse_descriptor(words)
        outcome = DescriptorOutcome(descriptor)
        self.outcomes.append(outcome)
        if descriptor.rejected:
            self._count("ERR_DESC")
            self._emit(outcome, (EVENT_REJECTED << 28) | descriptor.pivot)
            return outcome

        base = self.row_base if row_base is None else row_base & 0xFFFFFC00
        pivot_key = region(base, descriptor.pivot)
        pivot, pivot_known = self._read(pivot_key, descriptor.pivot_length)

        # a forwarded pivot takes the length the lane produced, so a stated length
        # that differs from the last result makes the pivot depend on timing
        produced = self.result_lengths.get(pivot_key)
        if produced is not None and produced != descriptor.pivot_length:
            pivot_known = False

        recip_bits, pivot_error = reciprocal(pivot)
        outcome.pivot_error = bool(pivot_error)
        if not pivot_known:
            self.exact = False

        for row, length in descriptor.targets:
            key = region(base, row)
            target, target_known = self._read(key, length)
            result = merge(row, target, pivot, recip_bits, pivot_error)
            outcome.results.append(result)
            if not (pivot_known and target_known):
                self.exact = False
                self.unchecked.add(key)
            if result.error in (ERROR_NONE, ERROR_OVERFLOW):
                stored = self.memory.get(key, [])
                self.memory[key] = result.entries + stored[len(result.entries):]
                self.result_lengths[key] = result.length
            if result.error == ERROR_LEAD:
                self._count("ERR_LEAD")
            if result.error == ERROR_OVERFLOW:
                self._count("ERR_OVERFLOW")
            self._count("ROWS_DONE")
            self._emit(outcome, trace_row_event(result))

        if pivot_error:
            self._count("ERR_PIVOT")
        self._count("DESC_DONE")
        self._emit(outcome, (EVENT_DESCRIPTOR_DONE << 28) | descriptor.pivot)
        return outcome

    def run(self, descriptors):
        for words in descriptors:
            self.submit(words)
        return self

    def length(self, row_id):
        key = region(self.row_base, row_id)
        return self.result_lengths.get(key, len(self.memory.get(key, [])))


def execute(memory, descriptors, row_base=0, trace_enable=True):
    return Engine(memory, row_base, trace_enable).run(descriptors)


# CONTROL REGISTERS

ID_VALUE = 0x52554531
RESP_OKAY = 0
RESP_SLVERR = 2

REGISTER_NAMES = {
    0x000: "ID",
    0x004: "CONTROL",
    0x008: "ROW_BASE",
    0x00C: "STATUS",
    0x010: "DESC_DONE",
    0x014: "ROWS_DONE",
    0x018: "ERR_DESC",
    0x01C: "ERR_PIVOT",
    0x020: "ERR_LEAD",
    0x024: "ERR_OVERFLOW",
    0x028: "TRACE_DROPS",
}

CLEARED_BY_WRITE = ("ERR_DESC", "ERR_PIVOT", "ERR_LEAD", "ERR_OVERFLOW", "TRACE_DROPS")


class Registers:
    """AXI4-Lite register file; the counters are the engine's own.

    BUSY and TRACE_DROPS depend on timing, so the testbench sets busy and
    trace_drops from what it has seen. CONTROL keeps bits 1:0 and reads 0 above.
    """

    def __init__(self, engine=None):
        self.engine = engine if engine is not None else Engine({})
        self.control = 0
        self.row_base = 0
        self.busy = False
        self.trace_drops = 0
        self.engine.trace_enable = False

    @property
    def enable(self):
        return bool(self.control & 1)

    @property
    def trace_enable(self):
        return bool(self.control & 2)

    def read(self, offset):
        name = REGISTER_NAMES.get(offset)
        if name is None:
            return 0, RESP_SLVERR
        if name == "ID":
            return ID_VALUE, RESP_OKAY
        if name == "CONTROL":
            return self.control, RESP_OKAY
        if name == "ROW_BASE":
            return self.row_base, RESP_OKAY
        if name == "STATUS":
            return int(self.busy), RESP_OKAY
        if name == "TRACE_DROPS":
            return self.trace_drops, RESP_OKAY
        return self.engine.counters[name], RESP_OKAY

    def write(self, offset, data, strobe=0xF):
        name = REGISTER_NAMES.get(offset)
        if name is None:
            return RESP_SLVERR
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if name == "CONTROL":
            self.control = ((self.control & ~mask) | (data & mask)) & 0x3
            self.engine.trace_enable = self.trace_enable
        elif name == "ROW_BASE":
            self.row_base = ((self.row_base & ~mask) | (data & mask)) & 0xFFFFFC00
        elif name == "TRACE_DROPS":
            self.trace_drops = 0
        elif name in CLEARED_BY_WRITE:
            self.engine.counters[name] = 0
        return RESP_OKAY

    def submit(self, words):
        """A descriptor accepted now: it takes ROW_BASE as sampled with its header."""
        return self.engine.submit(words, self.row_base)


# WORKLOAD GENERATOR

def random_value(rng, low_exponent=-2, high_exponent=2):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low_exponent, high_exponent) + 127
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def magnitude(bits):
    return abs(fp32.to_fraction(bits))


class WorkloadGenerator:
    """Random pivot chains that keep every length consistent with memory.

    Each pivot gets min_targets to max_targets fresh targets with its leading
    column, split into descriptors of at most twelve. The next pivot is the target
    of the last descriptor with the largest leading value, which keeps the values
    bounded along the chain and puts the forwarded row where the sequencer rule
    wants it. With dependent > 0, that share of the fresh targets is built to lead
    next where the next pivot leads, and the same share of such rows is named again
    by the next pivot, so those rows go through memory between descriptors.
    """

    def __init__(self, seed, min_length=16, max_length=128, min_targets=8, max_targets=16,
                 dependent=0.0):
        self.rng = random.Random(seed)
        self.min_length = min_length
        self.max_length = max_length
        self.min_targets = min_targets
        self.max_targets = max_targets
        self.dependent = dependent
        self.next_row = self.rng.randrange(0, ROW_MASK // 2)
        self.memory = {}
        self.descriptors = []
        self.engine = None

    def _new_row(self, entries):
        row = self.next_row
        self.next_row = (self.next_row + 1 + self.rng.randrange(3)) & ROW_MASK
        self.memory[row] = list(entries)
        self.engine.memory[row] = list(entries)
        return row

    def _columns(self, lead, count, avoid=()):
        avoid = set(avoid)
        pool = [c for c in range(lead + 1, min(0x10000, lead + 1 + 4 * MAX_LENGTH)) if c not in avoid]
        return sorted(self.rng.sample(pool, count))

    def _union(self, row, pivot):
        target = self.engine.memory[row][1:self.engine.length(row)]
        return len({c for c, _ in target} | {c for c, _ in pivot[1:]})

    def _target_entries(self, pivot, aligned=False):
        lead = pivot[0][0]
        pivot_columns = [c for c, _ in pivot[1:]]
        room = MAX_LENGTH - len(pivot_columns)
        length = self.rng.randint(self.min_length, self.max_length)
        shared_min = max(0, (length - 1) - room)
        shared_max = min(len(pivot_columns), length - 1)
        if shared_min > shared_max:
            length = 1 + room + shared_max
            shared_min = shared_max
        shared = self.rng.randint(shared_min, shared_max)
        # an aligned target has no column of its own below the pivot's second
        # column, so its result leads there, as the next pivot's does
        aligned = aligned and pivot_columns and length > 1
        own_from = pivot_columns[0] if aligned else lead
        if aligned:
            shared = max(shared, 1)
            chosen = [pivot_columns[0]] + self.rng.sample(pivot_columns[1:], shared - 1)
        else:
            chosen = self.rng.sample(pivot_columns, shared)
        columns = sorted(chosen + self._columns(own_from, length - 1 - shared, pivot_columns))
        lead_value = random_value(self.rng, -3, 0)
        return [(lead, lead_value)] + [(c, random_value(self.rng)) for c in columns]

    def generate(self, pivots):
        self.engine = Engine({}, trace_enable=True)
        lead = self.rng.randrange(0, 0x100)
        pivot_length = self.rng.randint(self.min_length, self.max_length)
        pivot_entries = [(lead, random_value(self.rng, 1, 2))] + \
            [(c, random_value(self.rng)) for c in self._columns(lead, pivot_length - 1)]
        pivot = self._new_row(pivot_entries)
        previous_targets = []

        for _ in range(pivots):
            pivot_entries = self.engine.memory[pivot][:self.engine.length(pivot)]
            lead = pivot_entries[0][0]

            # targets: fresh rows, then rows of the previous pivot that now lead here
            count = self.rng.randint(self.min_targets, self.max_targets)
            reused = [row for row in previous_targets
                      if row != pivot and self.engine.length(row) > 0
                      and self.engine.memory[row][0][0] == lead
                      and self._union(row, pivot_entries) <= MAX_LENGTH
                      and self.rng.random() < self.dependent]
            targets = reused[:count]
            while len(targets) < count:
                aligned = self.rng.random() < self.dependent
                targets.append(self._new_row(self._target_entries(pivot_entries, aligned)))
            self.rng.shuffle(targets)

            # continuations first, at most twelve targets each
            parts = -(-len(targets) // MAX_TARGETS)
            sizes = [len(targets) // parts + (i < len(targets) % parts) for i in range(parts)]
            groups = [targets[sum(sizes[:i]):sum(sizes[:i + 1])] for i in range(parts)]
            for group in groups:
                words = encode_descriptor(pivot, len(pivot_entries),
                                          [(row, self.engine.length(row)) for row in group])
                self.descriptors.append(words)
                self.engine.submit(words)

            # next pivot from the last descriptor
            candidates = [row for row in groups[-1]
                          if self.engine.length(row) >= self.min_length]
            if not candidates:
                break
            if self.dependent > 0 and len(pivot_entries) > 1:
                # prefer a next pivot that leads where the aligned targets now lead
                following = [row for row in candidates
                             if self.engine.memory[row][0][0] == pivot_entries[1][0]]
                candidates = following or candidates
            pivot = max(candidates, key=lambda row: magnitude(self.engine.memory[row][0][1]))
            previous_targets = targets
        return self.memory, self.descriptors


# FILES

def write_workload(handle, memory, descriptors, row_base=0):
    handle.write(f"base {row_base:08x}\n")
    for row in sorted(memory):
        write_row(handle, row, memory[row], len(memory[row]))
    for words in descriptors:
        for i, word in enumerate(words):
            handle.write(f"desc {word:016x} {int(i == len(words) - 1)}\n")


def write_row(handle, row, entries, length):
    handle.write(f"row {row:05x} {length}\n")
    for index, (column, value) in enumerate(entries):
        handle.write(f"entry {row:05x} {index} {column:04x} {value:08x}\n")


def read_workload(handle):
    memory = {}
    descriptors = []
    words = []
    row_base = 0
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "base":
            row_base = int(fields[1], 16)
        elif fields[0] == "row":
            memory.setdefault(int(fields[1], 16), [])
        elif fields[0] == "entry":
            entries = memory.setdefault(int(fields[1], 16), [])
            index = int(fields[2])
            while len(entries) <= index:
                entries.append((0, 0))
            entries[index] = (int(fields[3], 16), int(fields[4], 16))
        elif fields[0] == "desc":
            words.append(int(fields[1], 16))
            if int(fields[2]):
                descriptors.append(words)
                words = []
        else:
            raise ValueError(f"unknown record {fields[0]!r}")
    if words:
        raise ValueError("descriptor without a last word")
    return memory, descriptors, row_base


def write_expected(handle, engine, beats=False):
    offset = engine.row_base >> 10
    for key in sorted(engine.memory, key=lambda key: (key - offset) & REGION_MASK):
        row = (key - offset) & REGION_MASK
        entries = engine.memory[key]
        length = engine.result_lengths.get(key, len(entries))
        if beats:
            handle.write(f"row {row:05x} {length}\n")
            for address, data, mask in row_writes(engine.row_base, row, entries):
                handle.write(f"beat {address:08x} {data:064x} {mask:02x}\n")
        else:
            write_row(handle, row, entries, length)
        if key in engine.unchecked:
            handle.write(f"unchecked {row:05x}\n")
    for name in COUNTER_NAMES:
        handle.write(f"counter {name} {engine.counters[name]}\n")
    for event in engine.trace:
        handle.write(f"trace {event:08x}\n")
    handle.write(f"exact {int(engine.exact)}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Reference model of the row-update engine: expected memory, counters "
                    "and trace events for a descriptor list, and random consistent workloads.",
        epilog="Workload files hold 'base', 'row', 'entry ROW INDEX COLUMN VALUE' and "
               "'desc WORD LAST' records in hex. Expected output adds 'counter', 'trace' "
               "and 'exact' records; an entry list is the whole stored region, so entries "
               "past a row's length are stale data.")
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("generate", help="write a random workload and print the expected memory")
    generate.add_argument("--out", required=True, help="workload file to write")
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--pivots", type=int, default=8, help="pivots in the chain")
    generate.add_argument("--min-length", type=int, default=16)
    generate.add_argument("--max-length", type=int, default=128)
    generate.add_argument("--min-targets", type=int, default=8, help="targets per pivot, at least")
    generate.add_argument("--max-targets", type=int, default=16, help="targets per pivot, at most")
    generate.add_argument("--dependent", type=float, default=0.0,
                          help="chance that a target of the previous pivot is named again")
    generate.add_argument("--beats", action="store_true", help="print memory as beats")

    run = commands.add_parser("run", help="print the expected memory of a workload file")
    run.add_argument("workload")
    run.add_argument("--no-trace", action="store_true", help="TRACE_ENABLE off")
    run.add_argument("--beats", action="store_true", help="print memory as beats")

    arguments = parser.parse_args(argv)
    if arguments.command == "generate":
        if not (1 <= arguments.min_length <= arguments.max_length <= MAX_LENGTH):
            parser.error("lengths must satisfy 1 <= min <= max <= 128")
        if not (1 <= arguments.min_targets <= arguments.max_targets):
            parser.error("targets must satisfy 1 <= min <= max")
        generator = WorkloadGenerator(arguments.seed, arguments.min_length, arguments.max_length,
                                      arguments.min_targets, arguments.max_targets,
                                      arguments.dependent)
        memory, descriptors = generator.generate(arguments.pivots)
        with open(arguments.out, "w") as handle:
            write_workload(handle, memory, descriptors)
        engine = execute(memory, descriptors)
    else:
        with open(arguments.workload) as handle:
            memory, descriptors, row_base = read_workload(handle)
        memory = {region(row_base, row): entries for row, entries in memory.items()}
        engine = execute(memory, descriptors, row_base, not arguments.no_trace)
    write_expected(sys.stdout, engine, arguments.beats)
    return 0


if __name__ == "__main__":
    sys.exit(main())
