import argparse
import json
import random
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\d+x)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_(R|L|SL)$")
AND2 = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)x\w*_ASAP7_75t_(R|L|SL)$")
LIBRARY = re.compile(r"^(\w+_ASAP7_75t_(R|L|SL)|fakeram_\w+|fakeregfile_\w+|scan_shift)$")
INSTANCE = re.compile(r"^ ([A-Za-z_][\w$]*) +(\\\S+|[A-Za-z_][\w$]*) *\(", re.M)
DECLARATION = re.compile(r"^ (input|output|inout) +(?:\[(\d+):(\d+)\] +)?([A-Za-z_][\w$]*) *;", re.M)
EXTRA_CYCLES = 8


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.sinks = {}
        self.drivers = {}
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                if entry["direction"] == "input":
                    self.drivers[bit] = ("port", port, index)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (cell_name, pin, index)
                    else:
                        self.sinks.setdefault(bit, []).append((cell_name, pin, index))

    def scan_out(self, bit):
        entry = self.ports.get("scan_out")
        if entry and bit in entry["bits"]:
            return "scan_out", entry["bits"].index(bit)
        return None

    def pin(self, cell_name, pin, index=0):
        return self.cells[cell_name]["connections"][pin][index]


class Design:
    def __init__(self, path, top):
        modules = json.loads(Path(path).read_text())["modules"]
        self.modules = {name: Module(name, body) for name, body in modules.items()
                        if not body.get("attributes", {}).get("blackbox") and not LIBRARY.match(name)}
        if top not in self.modules:
            raise SystemExit(f"SCAN FAIL: module {top} not in the netlist")
        self.top = top

    def scan_flops(self, module_name):
        module = self.modules[module_name]
        count = 0
        for cell in module.cells.values():
            if SCAN_FLOP.match(cell["type"]):
                count += 1
            elif cell["type"] in self.modules:
                count += self.scan_flops(cell["type"])
        return count

    # Port that drives a bit through buffers and inverters, if any
    def driving_port(self, module, bit):
        for _ in range(1000):
            driver = module.drivers.get(bit)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            kind = module.cells[driver[0]]["type"]
            if not (BUFFER.match(kind) or INVERTER.match(kind)):
                return None
            bit = module.pin(driver[0], "A")
        return None

    # Chain sinks behind buffers, inverters and the scan_en gates at the
    # partitions' scan ports
    def follow(self, module, bit):
        found = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            port = module.scan_out(current)
            if port:
                found.append(("port", port, inversions))
            for cell_name, pin, index in module.sinks.get(current, []):
                kind = module.cells[cell_name]["type"]
                if BUFFER.match(kind) and pin == "A":
                    stack.append((module.pin(cell_name, "Y"), inversions))
                elif INVERTER.match(kind) and pin == "A":
                    stack.append((module.pin(cell_name, "Y"), inversions + 1))
                elif AND2.match(kind) and pin in ("A", "B") and \
                        self.driving_port(module, module.pin(cell_name, "B" if pin == "A" else "A")) == "scan_en":
                    stack.append((module.pin(cell_name, "Y"), inversions))
                elif SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", cell_name, inversions))
                elif kind in self.modules and pin.startswith("scan_in"):
                    found.append(("instance", (cell_name, pin, index), inversions))
        return found

    # Port behind a clock or data pin, through buffers, inverters and clock gates
    def clock_root(self, stack, bit):
        stack = list(stack)
        inversions = 0
        for _ in range(10000):
            module = self.modules[stack[-1][0]]
            driver = module.drivers.get(bit)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                if len(stack) == 1:
                    return driver[1] + (" inverted" if inversions % 2 else "")
                parent_name, instance = stack[-2][0], stack[-1][1]
                bit = self.modules[parent_name].pin(instance, driver[1], driver[2])
                stack.pop()
                continue
            cell_name, pin, _ = driver
            kind = module.cells[cell_name]["type"]
            if BUFFER.match(kind):
                bit = module.pin(cell_name, "A")
            elif INVERTER.match(kind):
                bit = module.pin(cell_name, "A")
                inversions += 1
            elif CLOCK_GATE.match(kind):
                bit = module.pin(cell_name, "CLK")
            else:
                return f"{cell_name} ({kind})"
        return "loop"

    def trace(self, index):
        top = self.modules[self.top]
        stack = [(self.top, None)]
        bit = top.ports["scan_in"]["bits"][index]
        length = 0
        inversions = 0
        clocks = set()
        first = last = None
        entered = []
        last_data = None
        limit = self.scan_flops(self.top) + 1
        while True:
            module = self.modules[stack[-1][0]]
            where = last or f"scan_in[{index}]"
            found = self.follow(module, bit)
            if not found:
                return None, f"chain {index} is broken after {where}"
            if len(found) > 1:
                return None, f"chain {index} forks after {where}"
            kind, target, steps = found[0]
            inversions += steps
            if kind == "flop":
                length += 1
                inversions += 1
                path = "/".join(name for _, name in stack[1:] + [(None, target)])
                first = first or path
                last = path
                clocks.add(self.clock_root(stack, module.pin(target, "CLK")))
                last_data = (list(stack), module.pin(target, "D"))
                bit = module.pin(target, "QN")
                if length > limit:
                    return None, f"chain {index} loops after {where}"
            elif kind == "instance":
                cell_name, pin, position = target
                if len(stack) == 1:
                    entered.append((cell_name, position))
                stack.append((module.cells[cell_name]["type"], cell_name))
                bit = self.modules[stack[-1][0]].ports[pin]["bits"][position]
            else:
                port, position = target
                if len(stack) == 1:
                    if port != "scan_out" or position != index:
                        return None, f"chain {index} ends on {port}[{position}] after {where}"
                    source = self.clock_root(*last_data) if last_data else None
                    return {"index": index, "length": length, "parity": inversions % 2,
                            "clocks": sorted(clocks), "first": first, "last": last,
                            "entered": entered, "last_source": source}, None
                parent_name, instance = stack[-2][0], stack[-1][1]
                bit = self.modules[parent_name].pin(instance, port, position)
                stack.pop()


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^\s*chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s*$", line)
        if not match:
            raise SystemExit(f"SCAN FAIL: line not understood in {path}: {line}")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise SystemExit(f"SCAN FAIL: no chain in {path}")
    return chains


def read_partitions(entries):
    """Chains that run through a partition: {top chain: (instance, partition chain, clock, length)}."""
    through = {}
    for entry in entries:
        instance, first, path = entry.split(":", 2)
        for chain, (clock, length) in read_report(path).items():
            through[int(first) + chain] = (instance, chain, clock, length)
    return through


CELL_MODELS = {
    "flop": """module {name} (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule
""",
    "gate": """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}


def netlist_cells(paths):
    kinds = set()
    for path in paths:
        kinds.update(kind for kind, _ in INSTANCE.findall(Path(path).read_text()))
    return sorted(kinds)


def top_ports(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module {top}\b", text, re.M)
    if not start:
        raise SystemExit(f"SCAN FAIL: module {top} not in {path}")
    end = text.index("endmodule", start.start())
    ports = []
    for direction, high, low, name in DECLARATION.findall(text[start.start():end]):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def write_models(kinds, path):
    text = []
    errors = []
    for kind in kinds:
        if SCAN_FLOP.match(kind):
            text.append(CELL_MODELS["flop"].format(name=kind))
        elif CLOCK_GATE.match(kind):
            text.append(CELL_MODELS["gate"].format(name=kind))
        elif SEQUENTIAL.match(kind):
            errors.append(f"no shift model for {kind}")
        elif AND2.match(kind):
            text.append(f"module {kind} (input A, input B, output Y);\n  assign Y = A & B;\nendmodule\n")
        elif TIE.match(kind):
            pin, value = ("H", "1") if kind.startswith("TIEHI") else ("L", "0")
            text.append(f"module {kind} (output {pin});\n  assign {pin} = 1'b{value};\nendmodule\n")
        elif PHYSICAL.match(kind):
            text.append(f"module {kind} ();\nendmodule\n")
    Path(path).write_text("\n".join(text))
    return errors


def write_wrapper(top, ports, path):
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "axi_rst_n": "1'b1",
            "clk": "clk", "axi_clk": "clk", "scan_in": "scan_in", "scan_out": "scan_out"}
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
        raise SystemExit(f"SCAN FAIL: {top} has no matching scan_in and scan_out ports")
    connections = []
    for direction, name, width in ports:
        if direction == "input" or name == "scan_out":
            tie = held.get(name, f"{width}'b0")
            connections.append(f"    .{name}({tie})")
        else:
            connections.append(f"    .{name}()")
    width = widths["scan_in"]
    Path(path).write_text(
        f"module scan_shift (input clk, input [{width - 1}:0] scan_in, output [{width - 1}:0] scan_out);\n"
        f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def write_patterns(chains, folder, seed):
    generator = random.Random(seed)
    width = len(chains)
    streams = []
    for chain in chains:
        length = chain["expected"]
        walking = [1] + [0] * (length + EXTRA_CYCLES - 1)
        scrambled = [generator.randint(0, 1) for _ in range(length + EXTRA_CYCLES)]
        streams.append(walking + scrambled)
    cycles = max(len(stream) + chain["expected"] for stream, chain in zip(streams, chains)) + 2
    stimulus, expected, care = [], [], []
    for cycle in range(cycles):
        inputs = outputs = checked = 0
        for k, (stream, chain) in enumerate(zip(streams, chains)):
            if cycle < len(stream):
                inputs |= stream[cycle] << k
            shifted = cycle - chain["expected"]
            if chain["check"] and 0 <= shifted < len(stream):
                outputs |= (stream[shifted] ^ chain["parity"]) << k
                checked |= 1 << k
        stimulus.append(format(inputs, f"0{width}b"))
        expected.append(format(outputs, f"0{width}b"))
        care.append(format(checked, f"0{width}b"))
    for name, lines in (("stimulus", stimulus), ("expected", expected), ("care", care)):
        (folder / f"{name}.mem").write_text("\n".join(lines) + "\n")
    return cycles


def prepare(arguments):
    folder = Path(arguments.out)
    errors = write_models(netlist_cells(arguments.netlist), folder / "shift_cells.v")
    write_wrapper(arguments.level, top_ports(arguments.netlist[0], arguments.level), folder / "shift_wrapper.v")
    for error in errors:
        print(f"SCAN ERROR {error}")
    return 1 if errors else 0


def trace(arguments):
    folder = Path(arguments.out)
    design = Design(arguments.json, arguments.level)
    top = design.modules[design.top]
    report = read_report(arguments.report) if arguments.report else {}
    through = read_partitions(arguments.partition)
    for index, (instance, chain, clock, length) in through.items():
        if index in report:
            raise SystemExit(f"SCAN FAIL: chain {index} is in the report and runs through {instance}")
        report[index] = (clock, length)
    errors = []

    # CHAINS
    count = len(top.ports["scan_in"]["bits"])
    chains = []
    stitched = 0
    for index in range(count):
        chain, error = design.trace(index)
        entry = {"index": index, "check": True}
        if error:
            errors.append(error)
            entry.update(length=None, parity=None, clocks=[], first="", last="")
        else:
            entry.update(chain)
            stitched += chain["length"]
            if len(chain["clocks"]) != 1:
                errors.append(f"chain {index} has flops of {len(chain['clocks'])} clocks: {', '.join(chain['clocks'])}")
        if chain and index in through:
            instance, position = through[index][:2]
            if chain["entered"] != [(instance, position)]:
                passed = ", ".join(f"{name}.scan_in[{bit}]" for name, bit in chain["entered"]) or "no partition"
                errors.append(f"chain {index} runs through {passed}, planned {instance}.scan_in[{position}]")
        elif chain and chain["entered"] and through:
            errors.append(f"chain {index} runs through {chain['entered'][0][0]}, planned in {design.top} alone")
        if chain and chain["last_source"] and chain["last_source"].split()[0] in arguments.async_ports:
            errors.append(f"chain {index} ends on {chain['last']}, the first stage of a synchronizer on "
                          f"{chain['last_source']}")
        if index in report:
            clock, length = report[index]
            entry["expected"] = length
            if entry["length"] is not None and length != entry["length"]:
                errors.append(f"chain {index}: {length} flops in the report, {entry['length']} in the netlist")
            if entry["clocks"] and [clock] != entry["clocks"]:
                errors.append(f"chain {index}: clock {clock} in the report, {', '.join(entry['clocks'])} in the netlist")
        else:
            entry["expected"] = entry["length"]
        if entry["parity"] is None:
            if entry["expected"] is None:
                entry.update(expected=0, check=False)
            else:
                entry["parity"] = entry["expected"] % 2
        chains.append(entry)
    for index in report:
        if index >= count:
            errors.append(f"chain {index} of the report has no scan_in port")

    flops = design.scan_flops(design.top)
    if stitched != flops and not any("chain" in error for error in errors):
        errors.append(f"{stitched} of {flops} scan flops are on a chain")

    # TABLE
    lines = []
    for chain in chains:
        length = "-" if chain["length"] is None else chain["length"]
        polarity = {0: "true", 1: "inverted", None: "-"}[chain["parity"]]
        lines.append(f"SCAN chain {chain['index']:2d}  clock {','.join(chain['clocks']) or '-':8s} "
                     f"flops {length!s:>6s}  expected {chain['expected']:6d}  {polarity:8s}  "
                     f"{chain['first']} .. {chain['last']}")
    (folder / "chains.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"SCAN {flops} scan flops in {design.top}, {stitched} on the chains")

    cycles = write_patterns(chains, folder, arguments.seed)
    (folder / "cycles.txt").write_text(f"{count} {cycles}\n")
    (folder / "unchecked.txt").write_text(" ".join(str(chain["index"]) for chain in chains if not chain["check"]) + "\n")
    for error in errors:
        print(f"SCAN ERROR {error}")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("netlist", nargs="+")
    second = commands.add_parser("trace")
    second.add_argument("--json", required=True)
    second.add_argument("--level", required=True)
    second.add_argument("--report")
    second.add_argument("--partition", action="append", default=[],
                        help="INSTANCE:FIRST:REPORT, a partition's chains from top chain FIRST on")
    second.add_argument("--async-ports", nargs="*", default=[])
    second.add_argument("--out", required=True)
    second.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        return prepare(arguments)
    return trace(arguments)


if __name__ == "__main__":
    sys.exit(main())
