import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms/asap7/lib/NLDM"
TOP = "row_update_engine"
INSTANCES = {"lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "pivot": ["u_pivot"]}
LEVELS = [TOP, *INSTANCES]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]
SESSION_SECONDS = 2400


class CannotRun(Exception):
    pass


def shown(path):
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def overrides(entries, what):
    found = {}
    for entry in entries:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"--{what} takes LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        found[level] = path
    return found


def sources(level, corner, source, netlists, parasitics):
    """The netlist and SPEF of a level at a corner, from the sign-off run, the flow or an override."""
    if level in netlists:
        netlist = Path(netlists[level])
    elif source == "signoff":
        netlist = ROOT / f"build/signoff/{level}/layout/final.v"
    else:
        netlist = ROOT / f"build/{level}/results/asap7/{level}/base/6_final.v"
    if level in parasitics:
        spef = Path(parasitics[level].replace("{corner}", corner).replace("{CORNER}", CORNERS[corner]))
    elif source == "signoff":
        spef = ROOT / f"build/signoff/{level}/parasitics/{CORNERS[corner]}.spef"
    else:
        spef = ROOT / f"build/{level}/results/asap7/{level}/base/6_final.spef"
    for path in (netlist, spef):
        if not path.is_file():
            raise CannotRun(f"{level}: {path} not found")
    return netlist, spef


def liberty(corner, folder):
    """The kit's Liberty files at a corner, every threshold voltage, and the macros' single view.

    In the clock-gate cells the falling arc's condition is dropped. Held open by test_mode in shift
    mode, a gate would otherwise pass no rising edge and its registers would go untimed.
    """
    tag = CORNERS[corner]
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(NLDM / f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{date}.lib.gz")
        sequential = NLDM / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib"
        if not sequential.is_file():
            raise CannotRun(f"{sequential} not found")
        text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                              sequential.read_text())
        if count == 0:
            raise CannotRun(f"{sequential.name}: no clock-gate arc condition to drop")
        copy = folder / "liberty" / sequential.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        files.append(copy)
    files += [NLDM / f"{macro}.lib" for macro in MACROS]
    for path in files:
        if not path.is_file():
            raise CannotRun(f"{path} not found")
    return files


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def session(level, mode, corner, source, netlists, parasitics, folder, constraints="constraints"):
    """The settings that load.tcl reads, for one mode at one corner."""
    parts = [level] if level != TOP else LEVELS
    files = {part: sources(part, corner, source, netlists, parasitics) for part in parts}
    sdc = (ROOT / constraints / level / f"{mode}.sdc").resolve()
    if not sdc.is_file():
        raise CannotRun(f"{sdc} not found")
    spefs = [(files[level][1], "")]
    if level == TOP:
        spefs += [(files[part][1], instance) for part, instances in INSTANCES.items() for instance in instances]
    instances = [] if level != TOP else [instance for names in INSTANCES.values() for instance in names]
    lines = [
        "namespace eval ::flat {}",
        f"set ::flat::libs [list {tcl_list(liberty(corner, folder))}]",
        f"set ::flat::netlists [list {tcl_list(files[part][0] for part in parts)}]",
        f"set ::flat::top {level}",
        f"set ::flat::instances [list {tcl_list(instances)}]",
        f"set ::flat::spefs [list {' '.join('[list {%s} {%s}]' % pair for pair in spefs)}]",
        f"set ::flat::sdc {{{sdc}}}",
        f"set ::flat::mode {mode}",
        f"set ::flat::corner {corner}",
        f"set ::flat::folder {{{folder}}}",
    ]
    return "\n".join(lines) + "\n", files


def run_sta(scripts, settings, folder, name, seconds=SESSION_SECONDS):
    """One sta session from the project's root. Returns its log, or raises CannotRun."""
    if shutil.which("sta") is None:
        raise CannotRun("sta not found")
    folder.mkdir(parents=True, exist_ok=True)
    command = folder / f"{name}.tcl"
    command.write_text(settings + "".join(f"source {{{script}}}\n" for script in scripts) + "puts \"SESSION DONE\"\n")
    log = folder / f"{name}.log"
    environment = {key: value for key, value in os.environ.items() if key != "FLOW_TEST_PINS_FREE"}
    try:
        with log.open("w") as out:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(command)], cwd=ROOT,
                                    stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name}: no result after {seconds} s (see {log})")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "SESSION DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        raise CannotRun(f"{name}: sta stopped ({errors[0] if errors else f'exit {result.returncode}'}, see {log})")
    return text
