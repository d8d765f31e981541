import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "flat"))
from design import LEVELS, ROOT, SESSION_SECONDS, CannotRun, overrides, run_sta, session, shown  # noqa: E402

INSERTION_LIMIT = {"clk": 600.0, "axi_clk": 700.0}    # ps
SKEW_LIMIT = 100.0                                    # ps, over the registers of every clock and level
CLOCK_LINE = re.compile(r"^CLOCK (\S+) (register|macro) (\S+) sinks (\d+) late_min_ps (\S+) late_max_ps (\S+) "
                        r"early_min_ps (\S+) first (\S+) last (\S+)$", re.M)
SLEW_LINE = re.compile(r"^SLEW (\S+) pins (\d+) worst_ps (\S+) at (\S*) limit_ps (\S+) over (\d+)$", re.M)


def judge(text, mode, corner):
    """Figures of one session and the faults found in its log."""
    where = f"{mode}/{corner}"
    faults, lines = [], []
    load = re.search(r"^LOAD cells (\d+) physical (\d+) unlinked (\d+)$", text, re.M)
    unclocked = re.search(r"^UNCLOCKED (\d+) ?(.*)$", text, re.M)
    groups = CLOCK_LINE.findall(text)
    slews = SLEW_LINE.findall(text)
    if not load or not unclocked or not groups or not slews:
        return [f"{where}: result lines missing from the log"], lines
    if int(load[3]):
        faults.append(f"{where}: {load[3]} unlinked instances, e.g. "
                      + re.search(r"^LOAD unlinked (.*)$", text, re.M)[1])
    for name in re.findall(r"^CLOCK (\S+) ideal$", text, re.M):
        faults.append(f"{where}: clock {name} is ideal")
    if int(unclocked[1]):
        first = unclocked[2].split()[0].strip("{}")
        faults.append(f"{where}: {unclocked[1]} registers reached by no clock, e.g. {first}")

    registers = [group for group in groups if group[1] == "register"]
    for clock in sorted({group[0] for group in groups}):
        own = [group for group in registers if group[0] == clock]
        if not own:
            faults.append(f"{where}: clock {clock} reaches no register")
            continue
        sinks = sum(int(group[3]) for group in own)
        latest = max(own, key=lambda group: float(group[5]))
        earliest = min(own, key=lambda group: float(group[4]))
        insertion, least = float(latest[5]), float(earliest[4])
        limit = INSERTION_LIMIT.get(clock)
        lines.append(f"{mode:<6} {corner:<8} {clock:<8} {sinks:6d} registers  insertion {insertion:6.1f} ps "
                     f"(limit {limit if limit else '-'})  earliest {least:6.1f} ps  skew {insertion - least:5.1f} ps")
        for group in own:
            lines.append(f"{mode:<6} {corner:<8} {clock:<8}   {group[2]:<8} {int(group[3]):6d} registers  "
                         f"late {float(group[4]):6.1f} to {float(group[5]):6.1f} ps, "
                         f"early from {float(group[6]):6.1f} ps")
        for group in groups:
            if group[0] == clock and group[1] == "macro":
                lines.append(f"{mode:<6} {corner:<8} {clock:<8}   {group[2]:<8} {int(group[3]):6d} macro pins "
                             f"late {float(group[4]):6.1f} to {float(group[5]):6.1f} ps (not in the skew)")
        if limit is None:
            faults.append(f"{where}: no insertion limit for clock {clock}")
        elif insertion > limit:
            faults.append(f"{where}: {clock} insertion {insertion:.1f} ps at {latest[8]}, limit {limit:.0f}")

    if registers:
        latest = max(registers, key=lambda group: float(group[5]))
        earliest = min(registers, key=lambda group: float(group[4]))
        skew = float(latest[5]) - float(earliest[4])
        lines.append(f"{mode:<6} {corner:<8} all clocks and levels  skew {skew:5.1f} ps (limit {SKEW_LIMIT:.0f}), "
                     f"{earliest[7]} to {latest[8]}")
        if skew > SKEW_LIMIT:
            faults.append(f"{where}: register skew {skew:.1f} ps, {earliest[7]} to {latest[8]}, limit {SKEW_LIMIT:.0f}")

    for clock, pins, worst, pin, limit, over in slews:
        bound = "no clock-path limit in the SDC" if limit == "none" else f"limit {float(limit):.1f} ps, {over} over"
        lines.append(f"{mode:<6} {corner:<8} {clock:<8} slew at {pins} tree pins, worst {float(worst):.1f} ps "
                     f"at {pin} ({bound})")
        if limit != "none" and int(over):
            first = re.search(rf"^SLEW over {re.escape(clock)} (.*)$", text, re.M)[1]
            faults.append(f"{where}: {over} pins of the {clock} tree over the {float(limit):.1f} ps slew limit, "
                          f"e.g. {first}")
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="row_update_engine", choices=LEVELS)
    parser.add_argument("--source", default="signoff", choices=["signoff", "flow"])
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=PATH")
    parser.add_argument("--spef", action="append", default=[], help="LEVEL=PATH, where {corner} is the corner (slow) and {CORNER} its kit name (SS)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--out", default="build/own/clocks")
    parser.add_argument("--constraints", default="constraints", help="another folder of SDC files by level")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=SESSION_SECONDS, help="seconds for one session")
    arguments = parser.parse_args()
    netlists = overrides(arguments.netlist, "netlist")
    parasitics = overrides(arguments.spef, "spef")
    folder = (ROOT / arguments.out).resolve()

    def one(mode, corner):
        name = f"{mode}_{corner}"
        try:
            settings, files = session(arguments.level, mode, corner, arguments.source, netlists, parasitics,
                                      folder / name, arguments.constraints)
            text = run_sta([HERE.parent / "flat/load.tcl", HERE / "tree.tcl"], settings, folder / name, name,
                           arguments.timeout)
        except CannotRun as error:
            return [f"{mode}/{corner}: {error}"], [], {}
        return (*judge(text, mode, corner), files)

    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: one(*run), runs))

    faults = []
    for (mode, corner), (found, lines, files) in zip(runs, results):
        for level, (netlist, spef) in files.items():
            print(f"CLOCKS {mode:<6} {corner:<8} {level}: {shown(netlist)}, {shown(spef)}")
        for line in lines:
            print(f"CLOCKS {line}")
        faults += found
    for fault in faults:
        print(f"CLOCKS ERROR {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"CLOCKS {verdict} {arguments.level}: {len(runs)} sessions, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
