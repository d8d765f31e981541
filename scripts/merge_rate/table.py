import argparse
import re
import sys
from pathlib import Path

GOAL = 0.95
RATE_MISS = re.compile(r"^ERROR at cycle \d+: merge_rate [0-9.]+; the specification asks for at least 0\.95$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--first", required=True, type=int)
    parser.add_argument("--seeds", required=True, type=int)
    return parser.parse_args()


def read_run(log):
    """(rate, {class: (count, count in the condition)}, names, problems) of one run's log."""
    problems = []
    if not log.is_file():
        return None, {}, {}, [f"{log} is missing"]
    lines = log.read_text(errors="replace").split("\n")

    rates = [float(m.group(1)) for line in lines if (m := re.match(r"^FIGURE merge_rate ([0-9.]+)$", line))]
    if len(rates) != 1:
        problems.append(f"{len(rates)} merge_rate figures")
    counts = {}
    names = {}
    for line in lines:
        if m := re.match(r"^MERGE_CLASS (\d+) (\d+) (\d+) (.+)$", line):
            counts[int(m.group(1))] = (int(m.group(2)), int(m.group(3)))
            names[int(m.group(1))] = m.group(4)
    lane_cycles = [(int(m.group(1)), int(m.group(2))) for line in lines
                   if (m := re.match(r"^MERGE_LANE_CYCLES (\d+) (\d+)$", line))]
    window = [(int(m.group(1)), int(m.group(2))) for line in lines
              if (m := re.match(r"^MERGE window cycles (\d+) to (\d+), \d+ lane cycles, \d+ of them in the condition$", line))]
    unclassified_run = [int(m.group(1)) for line in lines if (m := re.match(r"^MERGE_UNCLASSIFIED_RUN (\d+)$", line))]

    if not counts or len(lane_cycles) != 1 or len(window) != 1 or len(unclassified_run) != 1:
        problems.append("no complete class table")
    else:
        for k, what in enumerate(("the window", "the condition")):
            added = sum(pair[k] for pair in counts.values())
            if added != lane_cycles[0][k]:
                problems.append(f"classes add up to {added} of {lane_cycles[0][k]} lane cycles in {what}")
        if lane_cycles[0][0] != 4 * (window[0][1] - window[0][0]) or lane_cycles[0][1] == 0:
            problems.append(f"{lane_cycles[0]} lane cycles in a window of {window[0][1] - window[0][0]} cycles")
        unclassified = [code for code, name in names.items() if name == "unclassified"]
        if len(unclassified) != 1:
            problems.append("no unclassified row")
        elif counts[unclassified[0]][0] != 0 or unclassified_run[0] != 0:
            problems.append(f"{unclassified_run[0]} unclassified lane cycles in the run, "
                            f"{counts[unclassified[0]][0]} in the window")
    if counts and not any(name == "merged entry" for name in names.values()):
        problems.append("no merged entry row")

    # The run may fail on the rate alone, and on nothing else.
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line or "Assertion failed" in line]
    other = [line for line in errors if not RATE_MISS.match(line)]
    if other:
        problems.append(f"{len(other)} errors, first: {other[0]}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    allowed = ["BENCH PASS"] if len(errors) == 0 else [f"BENCH FAIL: {len(errors)} errors"]
    if verdicts[-1:] != allowed:
        problems.append(f"verdict {verdicts[-1:] or 'missing'}")
    if any(re.match(r"^exit \d+$", line) for line in lines):
        problems.append("the run did not finish (" + [line for line in lines if line.startswith("exit ")][0] + ")")
    return (rates[0] if len(rates) == 1 else None), counts, names, problems


def main():
    options = arguments()
    failures = []
    runs = {}
    names = {}
    for seed in range(options.first, options.first + options.seeds):
        rate, counts, run_names, problems = read_run(options.out / "runs" / f"{seed}.log")
        for problem in problems:
            failures.append(f"seed {seed}: {problem}")
        if rate is not None and counts and not problems:
            runs[seed] = (rate, counts)
            names.update(run_names)
    if not runs:
        failures.append("no run gave a table")

    if runs:
        seeds = sorted(runs)
        merged = [code for code, name in names.items() if name == "merged entry"][0]
        shares = {}
        held = {}
        for seed, (rate, counts) in runs.items():
            window = sum(pair[0] for pair in counts.values())
            condition = sum(pair[1] for pair in counts.values())
            shares[seed] = {code: pair[0] / window for code, pair in counts.items()}
            held[seed] = {code: pair[1] / condition for code, pair in counts.items()}
        worst = min(seeds, key=lambda seed: runs[seed][0])
        print(f"over {len(seeds)} seeds ({seeds[0]} to {seeds[-1]}): merge_rate from row_wr, and the merged share "
              f"of the lane cycles in which the condition held")
        print(f"  {'seed':>4} {'merge_rate':>10} {'condition':>10} {'held':>6}")
        for seed in seeds:
            rate, counts = runs[seed]
            window = sum(pair[0] for pair in counts.values())
            condition = sum(pair[1] for pair in counts.values())
            mark = "" if rate >= GOAL else "  under 0.95"
            print(f"  {seed:4} {rate:10.4f} {held[seed][merged]:10.4f} {condition / window:6.3f}{mark}")
        rates = [runs[seed][0] for seed in seeds]
        conditioned = [held[seed][merged] for seed in seeds]
        worst_held = min(seeds, key=lambda seed: held[seed][merged])
        print(f"merge_rate: mean {sum(rates) / len(rates):.4f}, worst {runs[worst][0]:.4f} (seed {worst}), "
              f"{sum(rate < GOAL for rate in rates)} of {len(rates)} under {GOAL}")
        print(f"in the condition: mean {sum(conditioned) / len(conditioned):.4f}, worst "
              f"{held[worst_held][merged]:.4f} (seed {worst_held}), "
              f"{sum(rate < GOAL for rate in conditioned)} of {len(conditioned)} under {GOAL}")
        print()
        print("share of lane cycles by class: in the window, and in the condition (mean and worst seed)")
        print(f"{'class':48} {'window':>8} {'largest':>8} {'seed':>5} {'condition':>10} {'seed ' + str(worst):>9}")
        for code in sorted(names):
            values = [shares[seed].get(code, 0.0) for seed in seeds]
            kept = [held[seed].get(code, 0.0) for seed in seeds]
            if max(values) == 0.0 and names[code] != "unclassified":
                continue
            largest = max(seeds, key=lambda seed: shares[seed].get(code, 0.0))
            print(f"{names[code]:48} {sum(values) / len(values):8.4f} {shares[largest].get(code, 0.0):8.4f} "
                  f"{largest:5} {sum(kept) / len(kept):10.4f} {shares[worst].get(code, 0.0):9.4f}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("MERGE TABLE FAIL" if failures else "MERGE TABLE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
