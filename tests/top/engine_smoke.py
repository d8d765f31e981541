#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import engine_model  # noqa: E402


def row_entries(rng, lead, lead_value, length, columns_from, spacing=1):
    entries = [(lead, lead_value)]
    column = columns_from
    for _ in range(length - 1):
        entries.append((column, engine_model.random_value(rng)))
        column += spacing + rng.randrange(2)
    return entries


def special_workload(name, seed):
    """Hand-made descriptors for the error paths that random chains never reach."""
    rng = engine_model.random.Random(seed)
    memory = {}
    descriptors = []
    if name == "errors":
        memory[0x100] = row_entries(rng, 10, 0x40000000, 60, 20, 2)      # pivot
        memory[0x101] = row_entries(rng, 10, 0x3f800000, 80, 21, 2)      # overflows
        memory[0x102] = row_entries(rng, 11, 0x3f800000, 30, 20)         # lead error
        memory[0x103] = row_entries(rng, 10, 0x3f000000, 20, 20)         # ordinary
        memory[0x104] = row_entries(rng, 10, 0x3f000000, 1, 0)           # fill-ins only
        memory[0x105] = row_entries(rng, 7, 0x00000000, 12, 30)          # zero lead: pivot error
        memory[0x106] = row_entries(rng, 7, 0x3f800000, 25, 31)
        memory[0x107] = row_entries(rng, 7, 0x3f800000, 40, 30)
        memory[0x108] = row_entries(rng, 3, 0x3f800000, 1, 0)            # one-entry pivot
        memory[0x109] = row_entries(rng, 3, 0x3f800000, 1, 0)            # empty result
        memory[0x10a] = row_entries(rng, 3, 0x40400000, 5, 9)
        memory[0x10b] = row_entries(rng, 10, 0x3f800000, 128, 200)       # full row, lead matches
        memory[0x10c] = row_entries(rng, 10, 0x3f800000, 70, 1000)       # overflows far
        plan = [(0x100, [0x101, 0x102, 0x103, 0x104]),
                (0x105, [0x106, 0x107]),
                (0x105, [0x10a]),
                (0x108, [0x109, 0x10a]),
                (0x103, [0x10b, 0x10c, 0x102]),
                (0x10b, [0x10c, 0x107])]
        engine = engine_model.Engine({row: list(entries) for row, entries in memory.items()})
        for pivot, targets in plan:
            words = engine_model.encode_descriptor(pivot, engine.length(pivot),
                                                   [(row, engine.length(row)) for row in targets])
            engine.submit(words)
            descriptors.append(words)
    elif name == "empty_pivot":
        # The next pivot is a row whose result is empty, so its capture ends with
        # a token alone; the model cannot tell the outcome, only that nothing hangs.
        memory[0x200] = row_entries(rng, 4, 0x3f800000, 1, 0)
        memory[0x201] = row_entries(rng, 4, 0x3f800000, 1, 0)
        memory[0x202] = row_entries(rng, 4, 0x3f800000, 9, 10)
        memory[0x203] = row_entries(rng, 4, 0x40000000, 9, 11)
        memory[0x204] = row_entries(rng, 4, 0x40000000, 9, 11)
        descriptors.append(engine_model.encode_descriptor(0x200, 1, [(0x202, 9), (0x201, 1)]))
        descriptors.append(engine_model.encode_descriptor(0x201, 1, [(0x203, 9)]))
        descriptors.append(engine_model.encode_descriptor(0x202, 17, [(0x204, 9)]))
    return memory, descriptors


def prepare(arguments):
    os.makedirs(arguments.dir, exist_ok=True)
    workload = os.path.join(arguments.dir, "workload.txt")
    if arguments.special:
        memory, descriptors = special_workload(arguments.special, arguments.seed)
        with open(workload, "w") as handle:
            engine_model.write_workload(handle, memory, descriptors)
    command = [sys.executable, os.path.join(ROOT, "model", "engine_model.py"), "generate", "--out", workload,
               "--seed", str(arguments.seed), "--pivots", str(arguments.pivots),
               "--min-targets", str(arguments.min_targets), "--max-targets", str(arguments.max_targets),
               "--min-length", str(arguments.min_length), "--max-length", str(arguments.max_length),
               "--dependent", str(arguments.dependent)]
    if not arguments.special:
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    with open(workload) as handle:
        memory, descriptors, row_base = engine_model.read_workload(handle)
    row_base = arguments.base & 0xFFFFFC00
    extra = []
    if arguments.rejects:
        # a few descriptors that must be rejected, between the others
        extra = [engine_model.encode_descriptor(5, 3, []),
                 engine_model.encode_descriptor(5, 3, [(6, 3), (6, 3)]),
                 engine_model.encode_descriptor(5, 0, [(6, 3)])]
        descriptors = descriptors[:1] + extra + descriptors[1:]
    with open(os.path.join(arguments.dir, "memory.txt"), "w") as handle:
        for row, entries in sorted(memory.items()):
            for address, data, _ in engine_model.row_writes(row_base, row, entries):
                handle.write(f"{address:08x} {data:064x}\n")
    with open(os.path.join(arguments.dir, "descriptors.txt"), "w") as handle:
        for words in descriptors:
            for i, word in enumerate(words):
                handle.write(f"{word:016x} {int(i == len(words) - 1)}\n")
    keyed = {engine_model.region(row_base, row): entries for row, entries in memory.items()}
    engine = engine_model.execute(keyed, descriptors, row_base, True)
    with open(os.path.join(arguments.dir, "expected.txt"), "w") as handle:
        engine_model.write_expected(handle, engine)
    print(f"descriptors {len(descriptors)} done {engine.counters['DESC_DONE']} base {row_base:08x} "
          f"exact {int(engine.exact)}")


def compare(arguments):
    expected_rows = collections.defaultdict(dict)
    expected_counters = {}
    expected_trace = []
    unchecked = set()
    exact = True
    with open(os.path.join(arguments.dir, "expected.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "entry":
                expected_rows[int(fields[1], 16)][int(fields[2])] = (int(fields[3], 16), int(fields[4], 16))
            elif fields[0] == "counter":
                expected_counters[fields[1]] = int(fields[2])
            elif fields[0] == "trace":
                expected_trace.append(int(fields[1], 16))
            elif fields[0] == "unchecked":
                unchecked.add(int(fields[1], 16))
            elif fields[0] == "exact":
                exact = fields[1] == "1"
    beats = {}
    counters = {}
    with open(os.path.join(arguments.dir, "result.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "beat":
                beats[int(fields[1], 16)] = int(fields[2], 16)
            elif fields[0] == "counter":
                counters[fields[1]] = int(fields[2])
            elif fields[0] == "cycles":
                print(line.strip())
    trace = []
    with open(os.path.join(arguments.dir, "trace.txt")) as handle:
        trace = [int(line.split()[1], 16) for line in handle if line.startswith("trace")]

    errors = []
    row_base = arguments.base & 0xFFFFFC00
    regions = set()
    for row, entries in expected_rows.items():
        if row in unchecked:
            continue
        base_address = engine_model.row_address(row_base, row)
        for index, (column, value) in sorted(entries.items()):
            address = (base_address + 32 * (index // 5)) & 0xFFFFFFFF
            regions.add(address >> 10)
            data = beats.get(address, 0)
            got = (data >> (48 * (index % 5))) & ((1 << 48) - 1)
            want = engine_model.pack_entry(column, value)
            if got != want:
                errors.append(f"row {row:05x} entry {index}: got {got:012x}, expected {want:012x}")
    for address in beats:
        if (address >> 10) not in regions and not unchecked:
            errors.append(f"beat {address:08x} outside every named row")
    if not exact:
        expected_counters = {name: value for name, value in expected_counters.items()
                             if name in ("DESC_DONE", "ROWS_DONE", "ERR_DESC")}
        expected_trace = []
        trace = []
    for name, value in expected_counters.items():
        if counters.get(name) != value:
            errors.append(f"counter {name}: got {counters.get(name)}, expected {value}")
    drops = counters.get("TRACE_DROPS", 0)
    if collections.Counter(trace) - collections.Counter(expected_trace):
        errors.append("trace events that the model does not give: "
                      + " ".join(f"{event:08x}" for event in (collections.Counter(trace) - collections.Counter(expected_trace))))
    if exact and len(trace) + drops != len(expected_trace):
        errors.append(f"trace: {len(trace)} events and {drops} drops, expected {len(expected_trace)} events")
    for line in errors[:30]:
        print("FAIL:", line)
    if errors:
        print(f"FAIL engine_smoke {os.path.basename(arguments.dir)}: {len(errors)} mismatches")
        return 1
    print(f"PASS engine_smoke {os.path.basename(arguments.dir)}: {len(expected_rows)} rows, "
          f"{len(expected_trace)} trace events, {drops} dropped")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "compare"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pivots", type=int, default=1)
    parser.add_argument("--min-targets", type=int, default=3)
    parser.add_argument("--max-targets", type=int, default=3)
    parser.add_argument("--min-length", type=int, default=16)
    parser.add_argument("--max-length", type=int, default=128)
    parser.add_argument("--dependent", type=float, default=0.0)
    parser.add_argument("--base", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--rejects", action="store_true")
    parser.add_argument("--special", choices=["errors", "empty_pivot"])
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
