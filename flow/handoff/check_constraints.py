import re
import sys
from pathlib import Path

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_timing_derate", "set_case_analysis",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition", "set_load",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "all_inputs",
           "all_outputs", "all_clocks", "list"}
TEST_PINS = ("scan_en", "test_mode")
CASE = {"func": "0", "shift": "1"}


def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def check(path):
    mode = re.search(r"_(func|shift)\.sdc$", path.name)
    if mode is None:
        return [f"{path}: the name gives no mode (NAME_func.sdc or NAME_shift.sdc)"]
    if not path.is_file():
        return [f"{path} not found"]
    faults = []
    counts = {}
    cases = {}
    for number, line in commands(path.read_text()):
        word = line.split()[0]
        counts[word] = counts.get(word, 0) + 1
        if word not in COMMANDS:
            faults.append(f"{path.name}:{number}: {word} is no SDC command, so the file needs the flow to read it")
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare:
            faults.append(f"{path.name}:{number}: a variable outside braces")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                faults.append(f"{path.name}:{number}: [{query} ...] is no object query")
        found = re.fullmatch(r"set_case_analysis (\S+) \[get_ports \{?(\w+)\}?\]", line)
        if found:
            cases[found[2]] = found[1]

    if counts.get("current_design") != 1:
        faults.append(f"{path.name}: {counts.get('current_design', 0)} current_design commands, not one")
    if not counts.get("create_clock"):
        faults.append(f"{path.name}: no clock")
    if not counts.get("set_input_delay") or not counts.get("set_output_delay"):
        faults.append(f"{path.name}: no port budgets")
    for pin in TEST_PINS:
        if cases.get(pin) != CASE[mode[1]]:
            faults.append(f"{path.name}: {pin} held at {cases.get(pin, 'nothing')}, "
                          f"not {CASE[mode[1]]} as the {mode[1]} mode needs")
    if not faults:
        print(f"PASS  {path.name}: {sum(counts.values())} commands, "
              + ", ".join(f"{pin} = {cases[pin]}" for pin in TEST_PINS))
    return faults


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_constraints.py FILE.sdc ...")
    faults = []
    for name in sys.argv[1:]:
        faults += check(Path(name))
    for fault in faults:
        print(f"FAIL  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
