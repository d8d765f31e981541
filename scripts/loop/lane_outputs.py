import argparse
import collections
import json
import re
import sys
from pathlib import Path

# Gates from each lane output port to the first register or port of the top,
# in the generic netlist that scripts/loop writes for the top.
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
REGISTER = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_")
COMBINATIONAL = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4)_$")
UNIT = re.compile(r"^(u_\w+|g_\w+\[\d+\])")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, help="fail when a lane output passes more gates than this")
    options = parser.parse_args()

    top = json.loads(Path(options.netlist).read_text())["modules"]["row_update_engine"]
    names = {}
    for name, entry in top["netnames"].items():
        if name.startswith("$"):
            continue
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in names or name.count(".") > names[bit].count(".")):
                names[bit] = name

    # GRAPH
    fanout = collections.defaultdict(list)
    ends = {}
    ports = collections.defaultdict(set)
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if REGISTER.match(kind):
            for port in ("D", "E", "R", "S"):
                for bit in connections.get(port, []):
                    if isinstance(bit, int):
                        q = connections["Q"][0]
                        ends.setdefault(bit, set()).add(names.get(q, cell_name))
            continue
        if kind in ("lane", "pivot") or not COMBINATIONAL.match(kind):
            directions = cell["port_directions"]
            for port, bits in connections.items():
                if directions.get(port) == "output" and cell_name in LANES:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            ports[(cell_name, port)].add(bit)
                elif directions.get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            ends.setdefault(bit, set()).add(f"{cell_name}/{port}")
            continue
        directions = cell["port_directions"]
        inputs = [bit for port, bits in connections.items() if directions[port] == "input" for bit in bits]
        outputs = [bit for port, bits in connections.items() if directions[port] == "output" for bit in bits]
        for source in inputs:
            if isinstance(source, int):
                fanout[source].extend(bit for bit in outputs if isinstance(bit, int))

    # LONGEST PATH
    depth_memo = {}

    def reach(bit, trail=()):
        if bit in depth_memo:
            return depth_memo[bit]
        found = {}
        for target in ends.get(bit, ()):
            unit = UNIT.match(target)
            found[unit.group(1) if unit else target.split(".")[0]] = 0
        for target in fanout.get(bit, ()):
            if target in trail:
                continue
            for unit, gates in reach(target, trail + (bit,)).items():
                found[unit] = max(found.get(unit, -1), gates + 1)
        depth_memo[bit] = found
        return found

    sys.setrecursionlimit(100000)
    worst = 0
    table = collections.defaultdict(dict)
    for (lane, port), bits in sorted(ports.items()):
        for bit in bits:
            for unit, gates in reach(bit).items():
                table[port][unit] = max(table[port].get(unit, -1), gates)
    for port in sorted(table):
        units = ", ".join(f"{unit} {gates}" for unit, gates in sorted(table[port].items(), key=lambda item: -item[1]))
        deepest = max(table[port].values())
        worst = max(worst, deepest)
        print(f"LANE OUTPUT {port:18} {deepest:3d} gates  {units}")
    if options.limit is not None:
        verdict = "FAIL" if worst > options.limit else "PASS"
        print(f"LANE OUTPUTS {verdict}: deepest {worst} gates, limit {options.limit}")
        return 1 if worst > options.limit else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
