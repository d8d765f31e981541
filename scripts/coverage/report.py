import argparse
import collections
import json
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 90.0

# Case monitor counts over all runs: (smallest, largest, what the count shows)
CASES = {
    "f1_start_behind": (1, None, "F1: a captured row starts on a lane while another lane is a descriptor ahead"),
    "f2_two_pending": (1, None, "F2: the capture of a second target of one descriptor waits for the first"),
    "f2_sibling_captures": (1, None, "F2: two targets of one descriptor captured one after the other"),
    "f2_memory_wait": (1, None, "F2: a memory fill entry waits while the captured lane sends"),
    "f3_target_release": (1, None, "F3: a target lookup hits an index that is clear when the answer comes"),
    "f3_refusal_release": (1, None, "F3: a refused capture whose index is already clear at the answer"),
    "f4_output_before_answer": (0, 0, "F4: a captured row starts before its capture answer"),
    "f5_job_index_window": (1, None, "F5: a target is reserved in a lane whose lowest clear index a waiting pivot job names"),
    "f5_job_index_taken": (0, 0, "F5: a target is reserved on an index that a waiting pivot job names"),
    "limit_violations": (0, 0, "pivots that the 10-cycle limit binds and that reach the lanes later"),
    "limit_bound_held": (1, None, "pivots that the limit binds whose row was held for the lookup"),
    "limit_free_late_lookup": (1, None, "pivots named after their row left the merge, read from memory"),
    "hold_events": (1, None, "a lane holds a row for a pending pivot lookup"),
}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--exclusions", required=True, type=Path)
    parser.add_argument("--misses", required=True, type=Path)
    return parser.parse_args()


def read_exclusions(path):
    """[(file, line or None, text, reason)] from lines 'file[:line] | text on the line | reason'."""
    entries = []
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = [part.strip() for part in line.split("|")]
        if len(parts) != 3 or not all(parts):
            sys.exit(f"coverage: {path}:{number} is not 'file[:line] | text | reason'")
        file, _, line = parts[0].partition(":")
        entries.append((file, int(line) if line else None, parts[1], parts[2]))
    return entries


def read_misses(path):
    """{case: (count, reason)} from lines 'case | count | reason'."""
    misses = {}
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = [part.strip() for part in line.split("|")]
        if len(parts) != 3 or not all(parts) or parts[0] not in CASES or not parts[1].isdigit():
            sys.exit(f"coverage: {path}:{number} is not 'case | count | reason' for a known case")
        misses[parts[0]] = (int(parts[1]), parts[2])
    return misses


def combine(name, old, new):
    """Counts add up over the runs, a least figure takes the least one reached, a greatest the greatest."""
    if old is None:
        return new
    if name.endswith("_min"):
        return min(value for value in (old, new) if value >= 0) if max(old, new) >= 0 else -1
    if name.endswith(("_max", "_worst")):
        return max(old, new)
    return old + new


def partition(hierarchy):
    inside = hierarchy.partition(".dut")[2]
    if inside.startswith(".u_lane"):
        return "lane"
    if inside == ".u_pivot" or inside.startswith(".u_pivot."):
        return "pivot"
    return "top"


def read_points(merged, design_files):
    """{(file, line, column, kind, arm, partition): (hits, source lines)} of the RTL."""
    points = {}
    text = merged.read_text(errors="replace")
    for key, count in re.findall(r"^C '(.*)' (\d+)$", text, re.M):
        fields = dict(field.split("\2", 1) for field in key.split("\1")[1:])
        if fields["f"] not in design_files or fields["t"] not in ("line", "branch", "expr"):
            continue
        spans = [[int(end) for end in span.split("-")] for span in fields.get("S", "").split(",") if span]
        lines = tuple(line for span in spans for line in range(span[0], span[-1] + 1)) or (int(fields["l"]),)
        place = (fields["f"], int(fields["l"]), int(fields["n"]), fields["t"], fields["o"], partition(fields["h"]))
        hits, _ = points.get(place, (0, lines))
        points[place] = (hits + int(count), lines)
    return points


def measure(points):
    """{partition or 'all': {'lines', 'branches', 'expressions': [covered, total]}}"""
    lines = collections.defaultdict(bool)
    branches = {}
    terms = {}
    for (file, line, column, kind, arm, part), (hits, spans) in points.items():
        if kind == "expr":
            for group in (part, "all"):
                terms[group, file, line, column, arm] = terms.get((group, file, line, column, arm), False) or hits > 0
            continue
        for number in spans:
            for group in (part, "all"):
                lines[group, file, number] |= hits > 0
        # Every point but a plain block is an arm: if, else, elsif, case items and both sides of ?:
        if arm != "block":
            for group in (part, "all"):
                branches[group, file, line, column, arm] = branches.get((group, file, line, column, arm), False) or hits > 0
    figures = collections.defaultdict(lambda: {"lines": [0, 0], "branches": [0, 0], "expressions": [0, 0]})
    for (group, *_), covered in lines.items():
        figures[group]["lines"][0] += covered
        figures[group]["lines"][1] += 1
    for (group, *_), covered in branches.items():
        figures[group]["branches"][0] += covered
        figures[group]["branches"][1] += 1
    for (group, *_), covered in terms.items():
        figures[group]["expressions"][0] += covered
        figures[group]["expressions"][1] += 1
    return figures


def main():
    options = arguments()
    out = options.out
    failures = []

    # RUNS
    runs = [line for line in (out / "runs.txt").read_text().split("\n") if line.strip()]
    counts = {}
    for number, args in enumerate(runs, 1):
        log = out / "runs" / f"{number}.log"
        body = log.read_text(errors="replace") if log.is_file() else ""
        verdicts = [line for line in body.split("\n") if line.startswith("BENCH ")]
        if verdicts[-1:] != ["BENCH PASS"] or "%Error" in body or re.search(r"^exit \d+$", body, re.M):
            failures.append(f"run {args} did not pass, see {log}")
        if not (out / "runs" / f"{number}.dat").is_file():
            failures.append(f"run {args} wrote no coverage")
        for name, value in re.findall(r"^CASE (\w+) (-?\d+)", body, re.M):
            counts[name] = combine(name, counts.get(name), int(value))
    if (out / "runs.txt").read_text().strip() == "":
        failures.append("the run list is empty")

    # POINTS
    design = json.loads(Path("design.json").read_text())
    design_files = set(design["files"])
    points = read_points(out / "merged.dat", design_files)
    if not points:
        failures.append("the runs recorded no coverage point in the RTL")
    sources = {file: Path(file).read_text().split("\n") for file in design_files}

    def source(file, line):
        return " ".join(sources[file][line - 1].split()) if line <= len(sources[file]) else ""

    excluded = set()
    for file, line, text, reason in read_exclusions(options.exclusions):
        wanted = " ".join(text.split())
        matched = {place for place in points if place[0] == file and line in (None, place[1]) and wanted in source(file, place[1])}
        if not matched:
            failures.append(f"the exclusion '{file}{f':{line}' if line else ''} | {text}' matches nothing")
        print(f"excluded {len(matched)} points at {file}{f':{line}' if line else ''}: {reason}")
        excluded |= matched
    kept = {place: value for place, value in points.items() if place not in excluded}

    # FIGURES
    figures = measure(kept)
    print(f"coverage over {len(runs)} runs, {len(excluded)} of {len(points)} points excluded; "
          f"lines and branches must reach {LIMIT_PERCENT:.0f}%, expressions are not held to it")
    print(f"{'part':8} {'lines':>18} {'branches':>18} {'expressions':>18}")
    for group in ("lane", "pivot", "top", "all"):
        shown = []
        for measure_name in ("lines", "branches", "expressions"):
            covered, total = figures[group][measure_name]
            percent = 100.0 * covered / total if total else 0.0
            shown.append(f"{covered:5}/{total:5} {percent:5.1f}%")
            if group == "all" and measure_name != "expressions" and percent < LIMIT_PERCENT:
                failures.append(f"{measure_name} {percent:.1f}% over the RTL, under {LIMIT_PERCENT:.0f}%")
        print(f"{group:8} {shown[0]:>18} {shown[1]:>18} {shown[2]:>18}")

    listing = out / "uncovered.txt"
    with listing.open("w") as handle:
        for (file, line, column, kind, arm, part), (hits, _) in sorted(kept.items()):
            if not hits:
                handle.write(f"{file}:{line}\t{part}\t{kind} {arm}\t{source(file, line)}\n")
    print(f"points not reached: {listing}")

    # CASES
    print("case monitor, summed over the runs:")
    for name in sorted(counts):
        print(f"  {name:32} {counts[name]}")
    # A listed miss is reported and kept out of the verdict only while its count
    # is exactly the listed one, so that any change to it is seen.
    misses = read_misses(options.misses)
    for name, (smallest, largest, what) in CASES.items():
        if name not in counts:
            failures.append(f"no run reports {name} ({what})")
        elif counts[name] < smallest or (largest is not None and counts[name] > largest):
            wanted = f"at least {smallest}" if largest is None else f"exactly {smallest}" if smallest == largest else f"{smallest} to {largest}"
            if name in misses and misses[name][0] == counts[name]:
                print(f"LISTED MISS: {name} is {counts[name]}, expected {wanted}: {what} ({misses[name][1]})")
            else:
                failures.append(f"{name} is {counts[name]}, expected {wanted}: {what}")
        elif name in misses:
            failures.append(f"{name} is listed as a miss of {misses[name][0]} but is {counts[name]}, within its bounds")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("COVERAGE FAIL" if failures else "COVERAGE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
