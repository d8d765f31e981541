#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp32  # noqa: E402
from model import engine_model  # noqa: E402

MAX_LENGTH = engine_model.MAX_LENGTH

# capture timing, as the testbench reads it
CAPTURE_NONE = 0
CAPTURE_FILL = 1                 # right after the descriptor's commands
CAPTURE_UNKNOWN = 2              # a row id that the lane does not hold
CAPTURE_DONE = 3                 # after the row's end-of-row token
CAPTURE_READ = 4                 # when the descriptor reaches the read pair
CAPTURE_STARTED = 5              # at the row's first output
CAPTURE_RACE = 6                 # a few cycles after the swap, either answer
CAPTURE_HOLD = 7                 # a HOLD late in the pass before, then a CAPTURE or none


# ROWS

def value(rng, special=0.0):
    if rng.random() < special:
        return rng.choice([0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000,
                           0xFF800000, 0x7FC00001, 0xFFFFFFFF, 0x00400000])
    return engine_model.random_value(rng)


def row_entries(rng, lead, columns, special=0.0, lead_value=None):
    if lead_value is None:
        lead_value = engine_model.random_value(rng, -3, 0)
    return [(lead, lead_value)] + [(c, value(rng, special)) for c in columns]


def columns_after(rng, lead, count, span):
    pool = range(lead + 1, min(0x10000, lead + 1 + max(span, count)))
    return sorted(rng.sample(pool, count))


def target_columns(rng, lead, pivot_columns, length, share):
    """Columns of a target of the given length, taking about share of them from the pivot."""
    wanted = length - 1
    shared = min(len(pivot_columns), int(round(wanted * share)))
    chosen = set(rng.sample(pivot_columns, shared))
    span = max(4 * wanted, (pivot_columns[-1] - lead) if pivot_columns else 0) + 8
    pool = [c for c in range(lead + 1, min(0x10000, lead + 1 + span)) if c not in chosen]
    chosen |= set(rng.sample(pool, wanted - len(chosen)))
    return sorted(chosen)


class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.descriptors = []
        self.rows = set()
        self.tag = 0

    def row_id(self):
        while True:
            row = self.rng.randrange(1, 1 << 20)
            if row not in self.rows:
                self.rows.add(row)
                return row

    def add(self, pivot, targets, capture=None, recip=None, pivot_error=None):
        """targets: list of entry lists; capture: per target capture mode."""
        if recip is None:
            recip, error = fp32.recip(pivot[0][1])
            if pivot_error is None:
                pivot_error = error
        capture = capture or [CAPTURE_NONE] * len(targets)
        rows = []
        for slot, entries in enumerate(targets):
            row = self.row_id()
            result = engine_model.merge(row, entries, pivot, recip, pivot_error)
            rows.append({
                "row": row,
                "index": self.rng.randrange(32),
                "entries": entries,
                "capture": capture[slot],
                "result": result.entries,
                "length": result.length,
                "error": result.error,
            })
        self.descriptors.append({
            "tag": self.tag,
            "pivot": pivot,
            "recip": recip,
            "pivot_error": pivot_error,
            "targets": rows,
        })
        self.tag = (self.tag + 1) % 16

    def write(self, path):
        words = [len(self.descriptors)]
        for descriptor in self.descriptors:
            pivot = descriptor["pivot"]
            words.append(descriptor["tag"] | (len(descriptor["targets"]) << 4)
                         | (len(pivot) << 8) | (descriptor["pivot_error"] << 16)
                         | (descriptor["recip"] << 32))
            words += [engine_model.pack_entry(c, v) for c, v in pivot]
            for target in descriptor["targets"]:
                words.append(target["row"] | (len(target["entries"]) << 20) | (target["index"] << 28)
                             | (target["capture"] << 33) | (target["length"] << 36)
                             | (target["error"] << 44))
                words += [engine_model.pack_entry(c, v) for c, v in target["entries"]]
                words += [engine_model.pack_entry(c, v) for c, v in target["result"]]
        path.write_text("".join(f"{w:016x}\n" for w in words))
        return len(words)


# CASES

def pivot_row(case, length, lead=None, special=0.0):
    rng = case.rng
    lead = rng.randrange(0, 0x1000) if lead is None else lead
    return row_entries(rng, lead, columns_after(rng, lead, length - 1, 3 * length), special,
                       lead_value=engine_model.random_value(rng, 1, 2))


def case_random(case, count=40, min_length=1, max_length=MAX_LENGTH, errors=True):
    rng = case.rng
    for _ in range(count):
        pivot = pivot_row(case, rng.randint(min_length, max_length))
        pivot_error = None
        if errors and rng.random() < 0.06:
            pivot[0] = (pivot[0][0], rng.choice([0, 0x80000000, 0x7F800000, 0x7FC00000, 0x00000123]))
        targets = []
        for _ in range(rng.choice([0, 1, 2, 3, 3, 3])):
            length = rng.randint(min_length, max_length)
            lead = pivot[0][0]
            if errors and rng.random() < 0.06:
                lead = (lead + rng.randint(1, 5)) & 0xFFFF
            share = rng.choice([0.0, 0.3, 0.7, 1.0])
            columns = target_columns(rng, lead, [c for c, _ in pivot[1:] if c > lead], length, share)
            targets.append(row_entries(rng, lead, columns, special=0.05 if errors else 0.0))
        case.add(pivot, targets, pivot_error=pivot_error)


def case_match(case, length=15, count=1, descriptors=1):
    """Targets with exactly the pivot's columns: every step takes one entry of each."""
    rng = case.rng
    for _ in range(descriptors):
        pivot = pivot_row(case, length)
        columns = [c for c, _ in pivot[1:]]
        targets = [row_entries(rng, pivot[0][0], columns) for _ in range(count)]
        case.add(pivot, targets)


def case_steady(case, count=12):
    """Three targets per descriptor, 16 to 128 entries, mixed overlap."""
    rng = case.rng
    for _ in range(count):
        pivot = pivot_row(case, rng.randint(16, 64))
        targets = []
        for _ in range(3):
            length = rng.randint(16, 64)
            share = rng.choice([0.3, 0.7, 1.0])
            columns = target_columns(rng, pivot[0][0], [c for c, _ in pivot[1:]], length, share)
            targets.append(row_entries(rng, pivot[0][0], columns))
        case.add(pivot, targets)


def case_overflow(case):
    rng = case.rng
    # disjoint columns: 127 + 100 entries, then exactly 128, then 129
    pivot = pivot_row(case, 101)
    pivot_columns = [c for c, _ in pivot[1:]]
    lead = pivot[0][0]
    free = [c for c in range(lead + 1, lead + 2000) if c not in set(pivot_columns)]
    case.add(pivot, [
        row_entries(rng, lead, sorted(rng.sample(free, 127))),
        row_entries(rng, lead, sorted(rng.sample(free, 28))),
        row_entries(rng, lead, sorted(rng.sample(free, 29))),
    ])
    # all fill-ins past the end of the target, with a shared column in the middle
    pivot = pivot_row(case, 128)
    pivot_columns = [c for c, _ in pivot[1:]]
    lead = pivot[0][0]
    free = [c for c in range(lead + 1, lead + 2000) if c not in set(pivot_columns)]
    case.add(pivot, [
        row_entries(rng, lead, sorted(rng.sample(free, 5) + pivot_columns[60:62])),
        row_entries(rng, lead, sorted(rng.sample(free, 127))),
    ])


def case_errors(case):
    rng = case.rng
    # lead error between good targets
    pivot = pivot_row(case, 20)
    lead = pivot[0][0]
    columns = [c for c, _ in pivot[1:]]
    case.add(pivot, [
        row_entries(rng, lead, columns[:10]),
        row_entries(rng, lead + 1, columns[:10]),
        row_entries(rng, lead, columns[5:]),
    ])
    # pivot errors: zero, infinity, NaN and a flushed subnormal lead
    for bad in (0x00000000, 0xFF800000, 0x7FC00000, 0x00000042):
        pivot = pivot_row(case, 12)
        pivot[0] = (pivot[0][0], bad)
        columns = [c for c, _ in pivot[1:]]
        case.add(pivot, [row_entries(rng, pivot[0][0], columns[:4]),
                         row_entries(rng, pivot[0][0] + 3, columns)])
    # empty results: one-entry target on a one-entry pivot
    pivot = pivot_row(case, 1)
    case.add(pivot, [row_entries(rng, pivot[0][0], []) for _ in range(3)])
    # one-entry target on a longer pivot, and a target on a one-entry pivot
    pivot = pivot_row(case, 9)
    case.add(pivot, [row_entries(rng, pivot[0][0], [])])
    pivot = pivot_row(case, 1)
    case.add(pivot, [row_entries(rng, pivot[0][0], columns_after(rng, pivot[0][0], 7, 20))])
    # a descriptor with no targets for this lane, then more work
    case.add(pivot_row(case, 30), [])
    case.add(pivot_row(case, 3), [])
    pivot = pivot_row(case, 16)
    case.add(pivot, [row_entries(rng, pivot[0][0], [c for c, _ in pivot[1:]])])


def case_capture(case):
    rng = case.rng
    for number in range(12):
        pivot = pivot_row(case, rng.randint(16, 40))
        targets = []
        for _ in range(3):
            length = rng.randint(16, 40)
            columns = target_columns(rng, pivot[0][0], [c for c, _ in pivot[1:]], length, 0.5)
            targets.append(row_entries(rng, pivot[0][0], columns))
        capture = [CAPTURE_NONE] * 3
        if number % 6 < 3:
            capture[2 - number % 3] = CAPTURE_FILL
            if number % 2 == 1:
                capture[(2 - number % 3 + 1) % 3] = CAPTURE_DONE
            else:
                capture[(2 - number % 3 + 2) % 3] = CAPTURE_UNKNOWN
        else:
            # the first pass is planned before the swap, the third one later
            capture[2] = CAPTURE_READ
            capture[number % 2] = CAPTURE_STARTED
        case.add(pivot, targets, capture=capture)


def case_capture_race(case, count=36):
    """The first pass starts right after the swap, while its capture arrives."""
    rng = case.rng
    for _ in range(count):
        pivot = pivot_row(case, rng.randint(16, 24))
        targets = []
        for _ in range(3):
            columns = target_columns(rng, pivot[0][0], [c for c, _ in pivot[1:]],
                                     rng.randint(16, 24), 0.5)
            targets.append(row_entries(rng, pivot[0][0], columns))
        case.add(pivot, targets, capture=[CAPTURE_RACE, CAPTURE_NONE, CAPTURE_NONE])


def case_capture_hold(case, count=16, errors=8):
    """A HOLD on the second or third target while the pass before it ends, then
    HOLDs on the first target of a descriptor with a lead or pivot error, sent
    while the long passes of the descriptor before it end."""
    rng = case.rng
    for number in range(count):
        pivot = pivot_row(case, rng.randint(16, 40))
        targets = []
        for _ in range(3):
            columns = target_columns(rng, pivot[0][0], [c for c, _ in pivot[1:]],
                                     rng.randint(16, 40), 0.5)
            targets.append(row_entries(rng, pivot[0][0], columns))
        capture = [CAPTURE_NONE] * 3
        capture[1 + number % 2] = CAPTURE_HOLD
        case.add(pivot, targets, capture=capture)
    for number in range(errors):
        pivot = pivot_row(case, rng.randint(60, 100))
        columns = [c for c, _ in pivot[1:]]
        case.add(pivot, [row_entries(rng, pivot[0][0], target_columns(rng, pivot[0][0], columns,
                                                                      rng.randint(60, 100), 0.5))
                         for _ in range(3)])
        # The second target is long, so a held first target would leave late even
        # though the planner takes the second one first.
        pivot = pivot_row(case, rng.randint(40, 60))
        columns = [c for c, _ in pivot[1:]]
        lead = pivot[0][0]
        if number % 2 == 0:
            pivot[0] = (lead, 0x00000000)
            first = row_entries(rng, lead, columns[:8])
        else:
            first = row_entries(rng, lead + 1, columns[:8])
        case.add(pivot, [first, row_entries(rng, lead, columns)],
                 capture=[CAPTURE_HOLD, CAPTURE_NONE])


CASES = {
    "random": lambda c: case_random(c),
    "short": lambda c: case_random(c, count=60, min_length=1, max_length=8),
    "match15": lambda c: case_match(c, 15, 1, 1),
    "match_passes": lambda c: case_match(c, 15, 3, 6),
    "steady": lambda c: case_steady(c),
    "overflow": case_overflow,
    "errors": case_errors,
    "capture": case_capture,
    "capture_race": case_capture_race,
    "capture_hold": case_capture_hold,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    case = Case(args.seed)
    CASES[args.case](case)
    count = case.write(Path(args.output))
    print(f"{args.case}: {len(case.descriptors)} descriptors, {count} words")


if __name__ == "__main__":
    main()
