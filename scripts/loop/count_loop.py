import argparse
import collections
import json
import re
import sys
from pathlib import Path

LIMIT = 9
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PIVOT = "u_pivot"

# Compare register bits and the pivot-port bits they feed
START = {
    "column": (["u_merge.step_column"], range(32, 48)),
    "value": (["u_merge.step_addend", "u_merge.step_multiplier", "u_merge.step_multiplicand"], range(0, 32)),
}
END = "u_load.pivot_port_entry"

LABELS = {
    "u_merge.step_column": "compare",
    "u_merge.step_addend": "compare",
    "u_merge.step_multiplier": "compare",
    "u_merge.step_multiplicand": "compare",
    "u_fill_insert.out_entry": "lane output",
    "fill_lane_entry": "top fill register",
    "u_forward.entry": "pivot fill port",
    "u_broadcast.pivot_entry": "broadcast",
    "u_load.pivot_port_entry": "lane pivot port",
}

REGISTER = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_")
COMBINATIONAL = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4)_$")
# A row through a macro waits for the whole row, so it is no forwarding path.
OPAQUE = {"fakeram_256x64", "fakeregfile_128x64", "ICGx1_ASAP7_75t_R", "$scopeinfo"}


class Netlist:
    def __init__(self):
        self.edges = collections.defaultdict(list)
        self.names = {}
        self.registers = {}


def load_module(path, top):
    design = json.loads(Path(path).read_text())
    if top not in design["modules"]:
        raise SystemExit(f"LOOP FAIL: module {top} not in {path}")
    return design["modules"][top]


def add_level(netlist, module, instance, hierarchy):
    # A register bit goes by its labelled name, else by its deepest name.
    for name, entry in module["netnames"].items():
        if name.startswith("$") or entry.get("hide_name"):
            continue
        for index, bit in enumerate(entry["bits"]):
            if not isinstance(bit, int):
                continue
            rank = (name in LABELS, name.count("."))
            known = netlist.names.get((instance, bit))
            if known is None or rank > known[2]:
                netlist.names[(instance, bit)] = (name, index, rank)

    unknown = set()
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in hierarchy:
            continue
        if kind in OPAQUE:
            continue
        if REGISTER.match(kind):
            for d_bit, q_bit in zip(connections["D"], connections["Q"]):
                if isinstance(d_bit, int) and isinstance(q_bit, int):
                    netlist.edges[(instance, d_bit)].append(((instance, q_bit), 1))
                    netlist.registers[(instance, q_bit)] = cell_name
            continue
        if not COMBINATIONAL.match(kind):
            unknown.add(kind)
            continue
        directions = cell["port_directions"]
        inputs = [bit for port, bits in connections.items() if directions[port] == "input" for bit in bits]
        outputs = [bit for port, bits in connections.items() if directions[port] == "output" for bit in bits]
        for source in inputs:
            if not isinstance(source, int):
                continue
            for target in outputs:
                if isinstance(target, int):
                    netlist.edges[(instance, source)].append(((instance, target), 0))
    if unknown:
        raise SystemExit(f"LOOP FAIL: cell types not understood in {instance}: {', '.join(sorted(unknown))}")


def link(netlist, top, levels):
    found = set()
    for cell_name, cell in top["cells"].items():
        if cell["type"] not in levels:
            continue
        found.add(cell_name)
        ports = levels[cell["type"]]["ports"]
        for port, bits in cell["connections"].items():
            inner = ports[port]["bits"]
            for outer_bit, inner_bit in zip(bits, inner):
                if not isinstance(outer_bit, int) or not isinstance(inner_bit, int):
                    continue
                if ports[port]["direction"] == "input":
                    netlist.edges[("top", outer_bit)].append(((cell_name, inner_bit), 0))
                else:
                    netlist.edges[(cell_name, inner_bit)].append((("top", outer_bit), 0))
    return found


def register_bits(module, instance, name, positions=None):
    entry = module["netnames"].get(name)
    if entry is None:
        return None
    bits = entry["bits"]
    if positions is not None:
        bits = [bits[i] for i in positions if i < len(bits)]
    return [(instance, bit) for bit in bits if isinstance(bit, int)]


def search(netlist, starts):
    distance = {node: 0 for node in starts}
    previous = {}
    queue = collections.deque(starts)
    while queue:
        node = queue.popleft()
        for target, weight in netlist.edges.get(node, ()):
            candidate = distance[node] + weight
            if candidate < distance.get(target, 1 << 30):
                distance[target] = candidate
                previous[target] = node
                if weight == 0:
                    queue.appendleft(target)
                else:
                    queue.append(target)
    return distance, previous


def path_registers(netlist, previous, node, starts):
    chain = []
    while node not in starts:
        if node in netlist.registers:
            chain.append(node)
        node = previous[node]
    chain.append(node)
    chain.reverse()
    described = []
    for step, register in enumerate(chain):
        instance, _ = register
        name, index, _ = netlist.names.get(register, (netlist.registers.get(register, "?"), 0, None))
        label = LABELS.get(name, "")
        described.append((step, f"{instance}.{name}[{index}]", label))
    return described


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    lane = load_module(folder / "lane.json", "lane")
    pivot = load_module(folder / "pivot.json", "pivot")
    top = load_module(folder / "row_update_engine.json", "row_update_engine")
    levels = {"lane": lane, "pivot": pivot}

    netlist = Netlist()
    add_level(netlist, top, "top", levels)
    for instance in LANES:
        add_level(netlist, lane, instance, levels)
    add_level(netlist, pivot, PIVOT, levels)
    found = link(netlist, top, levels)
    missing = [instance for instance in LANES + [PIVOT] if instance not in found]
    if missing:
        print(f"LOOP FAIL: partitions not instantiated in the top: {', '.join(missing)}")
        return 1

    errors = 0
    worst = {}
    for group, (names, positions) in START.items():
        counts = []
        for source in LANES:
            starts = []
            for name in names:
                bits = register_bits(lane, source, name)
                if bits is None:
                    print(f"LOOP FAIL: compare register {name} not found in the lane netlist")
                    return 1
                starts.extend(bits)
            distance, previous = search(netlist, starts)
            for destination in LANES:
                ends = register_bits(lane, destination, END, positions)
                if not ends:
                    print(f"LOOP FAIL: lane pivot-port register {END} not found in the lane netlist")
                    return 1
                unreached = [node for node in ends if node not in distance]
                if unreached:
                    print(f"LOOP FAIL: {len(unreached)} bits of {destination}.{END} not reached from the {group} "
                          f"bits of {source}'s compare register")
                    errors += 1
                    continue
                farthest = max(ends, key=lambda node: distance[node])
                count = distance[farthest]
                counts.append(count)
                if group not in worst or count > worst[group][0]:
                    worst[group] = (count, source, destination,
                                    path_registers(netlist, previous, farthest, set(starts)))

        if counts:
            print(f"LOOP {group} bits: {min(counts)} to {max(counts)} registers over {len(counts)} pairs of lanes")

    for group, (count, source, destination, described) in worst.items():
        print(f"LOOP {group} path, {source} to {destination}:")
        for step, name, label in described:
            print(f"LOOP   {step:2d}  {name}  {label}")
    if not worst:
        print("LOOP FAIL: no path from a compare register to a lane pivot-port register")
        return 1
    count = max(entry[0] for entry in worst.values())
    if errors or count > LIMIT:
        print(f"LOOP FAIL: {count} registers on the forwarding loop, limit {LIMIT}")
        return 1
    print(f"LOOP PASS: {count} registers on the forwarding loop, limit {LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
