import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from design import LEVELS, ROOT, SESSION_SECONDS, CannotRun, overrides, run_sta, session, shown

HERE = Path(__file__).resolve().parent
UNANNOTATED_LIMIT = 10    # loaded drivers without parasitics
NO_PATH = 1e20            # ps; sta reports an untimed design as infinite slack


def judge(text, mode, corner):
    """Result lines of one session and the faults found in its log."""
    faults, lines = [], []
    load = re.search(r"^LOAD cells (\d+) physical (\d+) unlinked (\d+)$", text, re.M)
    annotation = re.search(r"^LOAD unannotated (\d+)$", text, re.M)
    checks = {check: re.search(rf"^FLAT {check} wns_ps (\S+) tns_ps (\S+) failing (\d+)$", text, re.M)
              for check in ("setup", "hold")}
    if not load or not annotation or not all(checks.values()):
        return [f"{mode}/{corner}: result lines missing from the log"], lines
    if int(load[3]):
        names = re.findall(r"^LOAD unlinked (.*)$", text, re.M)
        faults.append(f"{mode}/{corner}: {load[3]} unlinked instances, e.g. {names[0]}")
    if int(annotation[1]) > UNANNOTATED_LIMIT:
        names = re.findall(r"^LOAD unannotated_net (.*)$", text, re.M)
        faults.append(f"{mode}/{corner}: {annotation[1]} loaded nets without parasitics "
                      f"(at most {UNANNOTATED_LIMIT}), e.g. {names[0]}")
    lines.append(f"{mode:<6} {corner:<5} cells {load[1]}, unannotated loaded nets {annotation[1]}")
    for check, match in checks.items():
        worst, total, failing = float(match[1]), float(match[2]), int(match[3])
        if worst >= NO_PATH:
            faults.append(f"{mode}/{corner}: no {check} path is timed")
            continue
        lines.append(f"{mode:<6} {corner:<5} {check:<5} WNS {worst:9.1f} ps  TNS {total:11.1f} ps  {failing} failing")
        if worst < 0:
            faults.append(f"{mode}/{corner}: {check} slack {worst:.1f} ps at {failing} endpoints")
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="row_update_engine", choices=LEVELS)
    parser.add_argument("--source", default="signoff", choices=["signoff", "flow"])
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=PATH")
    parser.add_argument("--spef", action="append", default=[], help="LEVEL=PATH, where {corner} is slow or fast and {CORNER} SS or FF")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", default="build/own/flat")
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
            text = run_sta([HERE / "load.tcl", HERE / "timing.tcl"], settings, folder / name, name,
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
            print(f"FLAT {mode:<6} {corner:<5} {level}: {shown(netlist)}, {shown(spef)}")
        for line in lines:
            print(f"FLAT {line}")
        faults += found
    for fault in faults:
        print(f"FLAT ERROR {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"FLAT {verdict} {arguments.level}: {len(runs)} sessions, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
