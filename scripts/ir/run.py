import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# One thread: the vectors are short, and threads of the linear algebra library only spin.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BASE_CONFIG = "signoff/row_update_engine.toml"
TOTAL_LIMIT = 3.0                 # percent of the supply, top and partition together
RAILS = ("VDD", "VSS")
BUCKET = 2.0                      # um, the side of the shape index's squares
SNAP = 0.01                       # um, via ends closer than this meet on a layer without a shape
DUMP_SECONDS = 900
PIN_STEP = 0.54                   # um, between the nodes that take a partition's current along a pin


class CannotRun(Exception):
    pass


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def read_json(path):
    if not path.is_file():
        raise CannotRun(f"{shown(path)} not found")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{shown(path)}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CONFIGURATION
def read_toml(path):
    if not path.is_file():
        raise CannotRun(f"{shown(path)} not found")
    return tomllib.loads(path.read_text())


def configuration(config_path, sources_path, overrides):
    """The top's database, the partitions' views, the feed points and the top's limit.

    Database and views come from the configuration under test, the feed points from the sources' configuration,
    so that the ceded revision is fed at the base's points. A configuration that names feed points of its own must
    name the same ones.
    """
    config = read_toml(config_path)
    top = config.get("name", config_path.stem)
    settings = dict(config.get("vars", {}), **overrides)

    def expand(text):
        for name, value in settings.items():
            text = text.replace(f"${name}", str(value))
        return ROOT / text

    odb = expand(config["files"]["odb"])
    views = {entry["name"]: expand(entry["lef"]) for entry in config.get("macro", []) if "lef" in entry}
    sources = read_toml(sources_path).get("power", {}).get("sources", {})
    for rail in RAILS:
        if not sources.get(rail):
            raise CannotRun(f"{shown(sources_path)}: no [power] sources.{rail}")
    own = config.get("power", {}).get("sources")
    if own is not None and own != sources:
        raise CannotRun(f"{shown(config_path)} feeds the grid at other points than {shown(sources_path)}")

    includes = config.get("include", [])
    top_limit = None
    for include in [includes] if isinstance(includes, str) else includes:
        top_limit = read_toml(ROOT / include).get("limits", {}).get("ir_drop_pct", top_limit)
    if top_limit is None:
        raise CannotRun(f"{shown(config_path)}: no [limits] ir_drop_pct in its included limits")
    return top, odb, views, sources, float(top_limit)


def kit_resistances():
    """Sheet resistance of each metal (ohm per square) and resistance of one cut of each via layer (ohm).

    Metals come from the kit's extraction rules, the resistance per um at each layer's width, and cuts
    from the platform's RC settings, the kit's only figure for them. Both are in kohm.
    """
    rules = FLOW_HOME / "platforms/asap7/rcx_patterns.rules"
    settings = FLOW_HOME / "platforms/asap7/setRC.tcl"
    for path in (rules, settings):
        if not path.is_file():
            raise CannotRun(f"{path} not found")
    sheet = {}
    for number, width, per_um in re.findall(r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width (\S+)\s*\n\S+ \S+ \S+ (\S+)",
                                            rules.read_text(), re.M):
        sheet[f"M{number}"] = float(per_um) * 1000.0 * float(width)
    cut = {name: float(value) * 1000.0
           for name, value in re.findall(r"^set_layer_rc -via (V\d+) -resistance (\S+)", settings.read_text(), re.M)}
    missing = [name for name in [f"M{number}" for number in range(1, 8)] if name not in sheet] + \
        [name for name in [f"V{number}" for number in range(1, 7)] if name not in cut]
    if missing:
        raise CannotRun(f"no resistance for {', '.join(missing)} in the kit's files")
    return sheet, cut


# SIGN-OFF RUNS
def partition_runs(blocks, supply_check):
    """Each partition master's power and drop per rail, from its own sign-off run."""
    runs = {}
    for master in sorted({master for master, _ in blocks.values()}):
        folder = ROOT / "build/signoff" / master
        report = read_json(folder / "report.json")
        checks = report.get("checks", {})
        power = checks.get("power", {})
        if power.get("status") != "pass":
            raise CannotRun(f"{shown(folder)}: the power check did not pass ({power.get('status', 'not run')})")
        drops = {}
        for item in checks.get("ir", {}).get("items", []):
            found = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
            value = re.match(r"([0-9.]+) %", item.get("text", ""))
            if found and value:
                drops[found[1]] = float(value[1])
        figures = report.get("figures", {})
        if set(drops) != set(RAILS) or "power_mw" not in figures or "ir_drop_mv" not in figures:
            raise CannotRun(f"{shown(folder)}/report.json: no power_mw, ir_drop_mv or drop per rail")
        supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100.0
        database = f"build/{master}/final.odb"
        if report.get("inputs", {}).get(database) != sha256(ROOT / database):
            raise CannotRun(f"{shown(folder)}: the run is not of the current {database}")
        supply_check.append((shown(folder), supply))
        runs[master] = {"power_mw": float(figures["power_mw"]), "drop_pct": drops}
    return runs


def top_run(name, odb):
    """The top's own cells' power per instance, from the top's sign-off run, and its partitions' total."""
    folder = ROOT / "build/signoff" / name
    report = read_json(folder / "report.json")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise CannotRun(f"{shown(folder)}: the power check did not pass ({power.get('status', 'not run')})")
    if report.get("inputs", {}).get(shown(odb)) != sha256(odb):
        raise CannotRun(f"{shown(folder)}: the run is not of the current {shown(odb)}")
    table = folder / "power/instances.tsv"
    if not table.is_file():
        raise CannotRun(f"{shown(table)} not found")
    watts = {}
    with open(table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                watts[row["instance"]] = (row["cell"], float(row["total_w"]))
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{shown(table)}: unreadable row {row}")
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise CannotRun(f"{shown(folder)}/report.json: no power_mw or macro_power_mw")
    return watts, float(figures["power_mw"]), float(figures["macro_power_mw"]), power.get("items", [])


# DATABASE
def dump(odb, folder):
    """The supply wiring of the database, written by OpenROAD."""
    if not odb.is_file():
        raise CannotRun(f"{shown(odb)} not found")
    text = folder / "grid.txt"
    log = folder / "grid.log"
    environment = dict(os.environ, IR_ODB=str(odb), IR_DUMP=str(text))
    command = ["openroad", "-no_splash", "-no_init", "-exit", str(HERE / "grid.tcl")]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=DUMP_SECONDS, cwd=folder)
    except FileNotFoundError:
        raise CannotRun("openroad not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the grid dump ran past {DUMP_SECONDS} s ({shown(log)})")
    if done.returncode != 0 or "IR dump written" not in log.read_text():
        raise CannotRun(f"the grid dump failed ({shown(log)})")
    return text


def parse_dump(path):
    blocks, pins, wires, vias, cells, faults = {}, defaultdict(list), defaultdict(list), defaultdict(list), {}, []
    for line in open(path):
        fields = line.split()
        kind = fields[0]
        if kind == "BLOCK":
            blocks[fields[1]] = (fields[2], tuple(map(float, fields[4:8])))
        elif kind == "PIN":
            pins[fields[2]].append((fields[1], fields[3], tuple(map(float, fields[4:8]))))
        elif kind == "WIRE":
            wires[fields[1]].append((fields[2], fields[3], tuple(map(float, fields[4:8]))))
        elif kind == "VIA":
            vias[fields[1]].append((fields[2], fields[3], int(fields[4]), tuple(map(float, fields[5:9]))))
        elif kind == "CELL":
            name = re.sub(r"\\(.)", r"\1", fields[1])
            if fields[2] == "-":
                cells.setdefault(name, {})["-"] = None
            else:
                cells.setdefault(name, {})[fields[2]] = tuple(map(float, fields[3:7]))
        elif kind in ("UNCONNECTED", "MISSING_NET"):
            faults.append(line.strip())
    return blocks, pins, wires, vias, cells, faults


# RESISTIVE MODEL
class Grid:
    """One rail's wiring as conductors (shapes) with nodes along them, joined by vias.

    Each shape is a strip. Its nodes lie on its centre line, and the metal between neighbouring nodes is
    one resistor of sheet resistance times length over width. An M1 rail and the M2 rail drawn over it,
    joined by a via array along their whole length, count as one strip of both layers' conductance.
    """

    def __init__(self):
        self.shapes = []                  # layer, rectangle, horizontal, conductance per unit length (S um)
        self.index = defaultdict(list)    # (layer, i, j) to shape numbers
        self.points = {}                  # (shape, position in nm) to node
        self.loose = {}                   # (layer, x, y) in SNAP steps to node, where a via meets no shape
        self.where = []                   # node to (layer, x, y)
        self.parent = []
        self.edges = []                   # node, node, conductance (S)

    def node(self, layer, x, y):
        self.where.append((layer, x, y))
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def add_shape(self, layer, rect, conductance):
        x0, y0, x1, y1 = rect
        number = len(self.shapes)
        self.shapes.append((layer, rect, (x1 - x0) >= (y1 - y0), conductance))
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.index[(layer, i, j)].append(number)
        return number

    def shapes_at(self, layer, x, y):
        found = []
        for number in self.index.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
            x0, y0, x1, y1 = self.shapes[number][1]
            if x0 - 1e-4 <= x <= x1 + 1e-4 and y0 - 1e-4 <= y <= y1 + 1e-4:
                found.append(number)
        return found

    def on_shape(self, number, x, y):
        layer, (x0, y0, x1, y1), horizontal, _ = self.shapes[number]
        position = round((x if horizontal else y) * 1000)
        key = (number, position)
        if key not in self.points:
            centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
            self.points[key] = self.node(layer, position / 1000, centre) if horizontal else \
                self.node(layer, centre, position / 1000)
        return self.points[key]

    def at(self, layer, x, y, create=True):
        """The node at a point of a layer: on every shape there, joined, else a loose node."""
        found = self.shapes_at(layer, x, y)
        if found:
            nodes = [self.on_shape(number, x, y) for number in found]
            for other in nodes[1:]:
                self.union(nodes[0], other)
            return nodes[0]
        i, j = round(x / SNAP), round(y / SNAP)
        for di in (0, -1, 1):
            for dj in (0, -1, 1):
                if (layer, i + di, j + dj) in self.loose:
                    return self.loose[(layer, i + di, j + dj)]
        if not create:
            return None
        self.loose[(layer, i, j)] = self.node(layer, x, y)
        return self.loose[(layer, i, j)]

    def resistor(self, first, second, conductance):
        self.edges.append((first, second, conductance))

    def join_overlaps(self):
        """Shapes of one layer that overlap are one piece of metal."""
        count = 0
        for number, (layer, (x0, y0, x1, y1), _, _) in enumerate(self.shapes):
            neighbours = set()
            for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
                for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                    neighbours.update(other for other in self.index[(layer, i, j)] if other > number)
            for other in neighbours:
                ox0, oy0, ox1, oy1 = self.shapes[other][1]
                left, bottom, right, top = max(x0, ox0), max(y0, oy0), min(x1, ox1), min(y1, oy1)
                if left <= right and bottom <= top:
                    x, y = (left + right) / 2, (bottom + top) / 2
                    self.union(self.on_shape(number, x, y), self.on_shape(other, x, y))
                    count += 1
        return count

    def strips(self):
        """Resistors along each shape between its neighbouring nodes."""
        along = defaultdict(list)
        for (number, position), node in self.points.items():
            along[number].append((position, node))
        for number, entries in along.items():
            entries.sort()
            conductance = self.shapes[number][3]
            for (first_position, first), (second_position, second) in zip(entries, entries[1:]):
                length = (second_position - first_position) / 1000
                if length <= 0:
                    self.union(first, second)
                else:
                    self.resistor(first, second, conductance / length)


def build(rail, wires, vias, pins, blocks, cells, watts, sources, sheet, cut, scale, volts, spread):
    """The rail's model: nodes, resistors, the fixed nodes at the feed points and the current at each node."""
    grid = Grid()
    current = defaultdict(float)
    notes = []

    # M1 rails under M2 rails
    rails_m2 = {rect: shape_type for layer, shape_type, rect in wires if layer == "M2"}
    stitched = set()
    for bottom, top, count, (x0, y0, x1, y1) in vias:
        if (bottom, top) == ("M1", "M2"):
            stitched.add((round(y0, 3), round(y1, 3)))
    merged = 0
    for layer, shape_type, rect in wires:
        if layer == "M1":
            if rect not in rails_m2 or (round(rect[1], 3), round(rect[3], 3)) not in stitched:
                raise CannotRun(f"{rail}: M1 shape {rect} has no M2 rail over it on a via array, "
                                f"which the model assumes")
            merged += 1
    for layer, shape_type, rect in wires:
        if layer == "M1":
            continue
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        conductance = width / sheet[layer]
        if layer == "M2" and rect in rails_m2 and shape_type == "FOLLOWPIN":
            conductance += width / sheet["M1"]
        grid.add_shape(layer, rect, conductance)
    notes.append(f"{merged} M1 rails counted with the M2 rails over them")

    # partition pins
    # The abstract's supply pins are the partition's top straps, and the top's
    # vias land on them, so they are drawn as metal of the top's grid.
    pin_shapes = defaultdict(list)
    for inst, layer, rect in pins:
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        pin_shapes[inst].append(grid.add_shape(layer, rect, width / sheet[layer]))
    notes.append(f"{grid.join_overlaps()} overlaps of shapes on one layer joined")

    # vias
    landed = set()
    for bottom, top, count, (x0, y0, x1, y1) in vias:
        if (bottom, top) == ("M1", "M2"):
            continue
        if count <= 0:
            raise CannotRun(f"{rail}: a via {bottom}-{top} at ({x0:.3f}, {y0:.3f}) has no cut")
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        ends = [grid.at(layer, x, y) for layer in (bottom, top)]
        landed.update(grid.shapes_at(bottom, x, y))
        grid.resistor(ends[0], ends[1], count / cut[f"V{bottom[1:]}"])

    # partitions' current
    # Either spread over the pin shapes by area, evenly along each one, or
    # shared out over the top's vias that land on them by their cuts.
    connections, partition_current = {}, {}
    for inst, (master, _) in blocks.items():
        amperes = scale.get(inst, 1.0) * watts[inst][1] / volts
        partition_current[inst] = amperes
        shares = []
        if spread == "area":
            areas = {number: (grid.shapes[number][1][2] - grid.shapes[number][1][0]) *
                     (grid.shapes[number][1][3] - grid.shapes[number][1][1]) for number in pin_shapes[inst]}
            for number in pin_shapes[inst]:
                layer, (x0, y0, x1, y1), horizontal, _ = grid.shapes[number]
                low, high = (x0, x1) if horizontal else (y0, y1)
                steps = max(1, int(round((high - low) / PIN_STEP)))
                for index in range(steps):
                    position = low + (index + 0.5) * (high - low) / steps
                    node = grid.on_shape(number, position, (y0 + y1) / 2) if horizontal else \
                        grid.on_shape(number, (x0 + x1) / 2, position)
                    shares.append((node, areas[number] / steps))
        else:
            for bottom, top, count, (x0, y0, x1, y1) in vias:
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                found = [number for number in grid.shapes_at(bottom, x, y) if number in pin_shapes[inst]]
                if found:
                    shares.append((grid.on_shape(found[0], x, y), count))
        if not shares or not landed & set(pin_shapes[inst]):
            raise CannotRun(f"{rail}: the top's grid reaches no supply pin of {inst}")
        total = sum(weight for _, weight in shares)
        connections[inst] = shares
        for node, weight in shares:
            current[node] += amperes * weight / total

    # feed points
    fixed = set()
    for layer, x, y in sources:
        if not grid.shapes_at(layer, x, y):
            raise CannotRun(f"{rail}: the feed point {layer} ({x}, {y}) lies on no shape of the rail")
        fixed.add(grid.at(layer, x, y))

    # current of the top's cells
    cell_nodes = {}
    missing = []
    for name, (master, watt) in watts.items():
        if name in blocks:
            continue
        if watt <= 0:
            continue
        pin = cells.get(name, {}).get(rail)
        if pin is None:
            missing.append(name)
            continue
        x, y = (pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2
        if not grid.shapes_at("M2", x, y):
            missing.append(name)
            continue
        node = grid.at("M2", x, y)
        cell_nodes[name] = node
        current[node] += watt / volts
    if missing:
        raise CannotRun(f"{rail}: {len(missing)} cells with power have no pin on a rail, e.g. {missing[0]}")

    grid.strips()
    return grid, fixed, current, cell_nodes, connections, partition_current, notes


def solve(grid, fixed, current, tolerance=1e-10, limit=200000):
    """Drop at every node, with the feed points held at zero: G d = I by conjugate gradients."""
    roots = np.array([grid.find(node) for node in range(len(grid.parent))])
    labels, inverse = np.unique(roots, return_inverse=True)
    count = len(labels)
    edges = np.array([(inverse[a], inverse[b], g) for a, b, g in grid.edges if inverse[a] != inverse[b]])
    first, second, conductance = edges[:, 0].astype(int), edges[:, 1].astype(int), edges[:, 2]
    load = np.zeros(count)
    for node, amperes in current.items():
        load[inverse[node]] += amperes
    held = np.zeros(count, dtype=bool)
    held[[inverse[node] for node in fixed]] = True

    # reach from the feed points
    neighbours = defaultdict(list)
    for a, b in zip(first, second):
        neighbours[a].append(b)
        neighbours[b].append(a)
    reached = held.copy()
    frontier = list(np.flatnonzero(held))
    while frontier:
        following = []
        for node in frontier:
            for other in neighbours[node]:
                if not reached[other]:
                    reached[other] = True
                    following.append(other)
        frontier = following
    stranded = load[~reached].sum()
    if stranded > 0:
        raise CannotRun(f"{stranded * 1000:.3f} mA drawn where no feed point reaches")

    free = reached & ~held
    number = -np.ones(count, dtype=int)
    number[free] = np.arange(free.sum())
    diagonal = np.zeros(free.sum())
    keep = free[first] & free[second]
    for side in (first, second):
        on = free[side]
        np.add.at(diagonal, number[side[on]], conductance[on])
    a, b, g = number[first[keep]], number[second[keep]], conductance[keep]
    size = len(diagonal)

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(a, g * vector[b], minlength=size)
        result -= np.bincount(b, g * vector[a], minlength=size)
        return result

    right = load[free]
    drop = np.zeros(size)
    residual = right.copy()
    inverse_diagonal = 1.0 / diagonal
    step = inverse_diagonal * residual
    direction = step.copy()
    product = residual @ step
    target = tolerance * np.linalg.norm(right)
    iterations = 0
    while np.linalg.norm(residual) > target:
        if iterations >= limit:
            raise CannotRun(f"the solver did not converge in {limit} iterations")
        image = apply(direction)
        alpha = product / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        step = inverse_diagonal * residual
        following = residual @ step
        direction = step + following / product * direction
        product = following
        iterations += 1

    full = np.zeros(count)
    full[free] = drop
    # current into the feed points, against the current drawn
    fed = 0.0
    for x, y, g_edge in zip(first, second, conductance):
        if held[x] and not held[y]:
            fed += g_edge * full[y]
        elif held[y] and not held[x]:
            fed += g_edge * full[x]
    return full, inverse, iterations, fed, load.sum(), size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=BASE_CONFIG,
                        help="the top's sign-off configuration, whose database and run are judged")
    parser.add_argument("--sources", default=BASE_CONFIG, help="the configuration whose [power] sources feed the grid")
    parser.add_argument("-D", dest="variables", action="append", default=[], metavar="NAME=VALUE",
                        help="a [vars] entry of the configuration, as the sign-off command takes it")
    parser.add_argument("--out", default="build/own/ir")
    parser.add_argument("--scale", action="append", default=[], metavar="INSTANCE=FACTOR",
                        help="multiply a partition's current, to see the check fail")
    parser.add_argument("--spread", choices=["area", "vias"], default="area",
                        help="a partition's current along its pin shapes by area, or at the top's vias onto them")
    arguments = parser.parse_args()
    folder = (ROOT / arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    scale = {}
    for entry in arguments.scale:
        name, _, factor = entry.partition("=")
        try:
            scale[name] = float(factor)
        except ValueError:
            raise SystemExit(f"--scale takes INSTANCE=FACTOR, not {entry}")

    overrides = {}
    for entry in arguments.variables:
        name, equals, value = entry.partition("=")
        if not equals:
            raise SystemExit(f"-D takes NAME=VALUE, not {entry}")
        overrides[name] = value

    try:
        return check(folder, scale, arguments.spread, ROOT / arguments.config, ROOT / arguments.sources, overrides)
    except CannotRun as error:
        print(f"IR FAIL: {error}")
    except (OSError, KeyError, ValueError, IndexError, ZeroDivisionError, tomllib.TOMLDecodeError) as error:
        print(f"IR FAIL: unreadable input ({type(error).__name__}: {error})")
    return 1


def check(folder, scale, spread, config_path, sources_path, overrides):
    top, odb, views, sources, top_limit = configuration(config_path, sources_path, overrides)
    sheet, cut = kit_resistances()
    watts, top_power, macro_power, power_items = top_run(top, odb)
    text = dump(odb, folder)
    blocks_found, pins, wires, vias, cells, faults = parse_dump(text)
    if faults:
        raise CannotRun(f"the database: {faults[0]}")
    blocks = {inst: (master, rect) for inst, (master, rect) in blocks_found.items()}
    if not blocks:
        raise CannotRun(f"{shown(odb)} holds no partition")
    for inst in scale:
        if inst not in blocks:
            raise CannotRun(f"--scale names {inst}, which is no partition")

    # the abstracts that the database holds are the views of the sign-off configuration
    for inst, (master, _) in blocks.items():
        lef = views.get(master)
        if lef is None or not lef.is_file():
            raise CannotRun(f"the view of {master} ({lef and shown(lef)}) not found")
        text_lef = lef.read_text()
        for rail in RAILS:
            section = re.search(rf"^\s*PIN {rail}\b(.*?)^\s*END {rail}\b", text_lef, re.M | re.S)
            shapes = len(re.findall(r"\bRECT\b", section[1])) if section else 0
            placed = sum(1 for owner, _, _ in pins[rail] if owner == inst)
            if shapes == 0 or shapes != placed:
                raise CannotRun(f"{inst}: {placed} {rail} pin shapes in the database, {shapes} in {shown(lef)}")

    supplies = []
    runs = partition_runs(blocks, supplies)
    volts = supplies[0][1] / 1000.0
    for where, supply in supplies:
        if abs(supply / 1000.0 - volts) > 1e-3:
            raise CannotRun(f"{where} reads a supply of {supply:.1f} mV, {supplies[0][0]} {volts * 1000:.1f} mV")

    # power of each instance: the top's own cells from the top's run, the partitions from their own
    for inst, (master, _) in blocks.items():
        watts[inst] = (master, runs[master]["power_mw"] / 1000.0)
    own_power = sum(watt for name, (_, watt) in watts.items() if name not in blocks)
    partition_power = sum(watts[inst][1] for inst in blocks)
    if abs(partition_power * 1000 - macro_power) > 0.01:
        raise CannotRun(f"the top's run counts {macro_power:.2f} mW of macros, the partitions' runs "
                        f"{partition_power * 1000:.2f} mW")
    if abs(own_power * 1000 + macro_power - top_power) > 0.01:
        raise CannotRun(f"the top's cells ({own_power * 1000:.2f} mW) and macros ({macro_power:.2f} mW) "
                        f"do not add up to its {top_power:.2f} mW")
    workload = next((item["text"] for item in power_items if item.get("name") == "total"), "")

    print(f"IR {top}: database {shown(odb)}, {len(blocks)} partitions, supply {volts * 1000:.1f} mV, "
          f"feed points of {shown(sources_path)}")
    print(f"IR top's cells {own_power * 1000:.2f} mW from {shown(ROOT / 'build/signoff' / top / 'power/instances.tsv')} "
          f"({workload})")
    for master, run in sorted(runs.items()):
        print(f"IR {master}: {run['power_mw']:.2f} mW, own drop VDD {run['drop_pct']['VDD']:.3f}% "
              f"VSS {run['drop_pct']['VSS']:.3f}% (build/signoff/{master})")
    for inst, factor in sorted(scale.items()):
        print(f"IR DEMONSTRATION: the current of {inst} is multiplied by {factor:g}")
    print("IR resistances: " + ", ".join(f"M{number} {sheet[f'M{number}']:.4f}" for number in range(1, 8)) +
          " ohm/sq (extraction rules); " + ", ".join(f"V{number} {cut[f'V{number}']:.1f}" for number in range(1, 7)) +
          " ohm a cut (platform RC)")

    rows, faults = [], []
    for rail in RAILS:
        points = [(layer, float(x), float(y)) for layer, x, y in sources[rail]]
        grid, fixed, current, cell_nodes, connections, partition_current, notes = build(
            rail, wires[rail], vias[rail], pins[rail], blocks, cells, watts, points, sheet, cut, scale, volts, spread)
        full, inverse, iterations, fed, drawn, size = solve(grid, fixed, current)
        if abs(fed - drawn) > 1e-6 * drawn:
            raise CannotRun(f"{rail}: the feed points give {fed * 1000:.4f} mA for {drawn * 1000:.4f} mA drawn")
        print(f"IR {rail}: {size} nodes, {len(grid.edges)} resistors, {len(fixed)} feed points, "
              f"{iterations} iterations, {drawn * 1000:.3f} mA drawn and {fed * 1000:.3f} mA fed; "
              + "; ".join(notes))

        def worst(nodes):
            node = max(nodes, key=lambda item: full[inverse[item]])
            return full[inverse[node]] / volts * 100.0, grid.where[node]

        with open(folder / f"{rail}.pins.csv", "w") as stream:
            stream.write("instance,x_um,y_um,drop_mv\n")
            for inst in sorted(blocks):
                for node, _ in connections[inst]:
                    _, x, y = grid.where[node]
                    stream.write(f"{inst},{x:.3f},{y:.3f},{full[inverse[node]] * 1000:.4f}\n")

        own_pct, own_at = worst(list(cell_nodes.values()))
        top_pct, top_at = worst(range(len(grid.where)))
        print(f"IR {rail}: worst at the top's own cells {own_pct:.3f}% at ({own_at[1]:.2f}, {own_at[2]:.2f})")
        lines = []
        for inst in sorted(blocks):
            master = blocks[inst][0]
            pct, at = worst([node for node, _ in connections[inst]])
            own = runs[master]["drop_pct"][rail]
            total = pct + own
            verdict = "PASS" if total <= TOTAL_LIMIT else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{rail} at {inst}: {pct:.3f}% at the top and {own:.3f}% inside, "
                              f"{total:.3f}% against {TOTAL_LIMIT}%")
            lines.append((rail, inst, partition_current[inst] * volts * 1000, len(connections[inst]), pct, at,
                          own, total, TOTAL_LIMIT, verdict))
        verdict = "PASS" if top_pct <= top_limit else "FAIL"
        if verdict == "FAIL":
            faults.append(f"{rail}: the top's grid drops {top_pct:.3f}% at ({top_at[1]:.2f}, {top_at[2]:.2f}) "
                          f"against {top_limit}%")
        rows.append((rail, "top", own_power * 1000, len(cell_nodes), top_pct, top_at, None, top_pct,
                     top_limit, verdict))
        rows += lines

    print()
    print(f"IR {'rail':<4} {'where':<9} {'mW':>7} {'points':>6} {'top %':>7} {'at (um)':>18} "
          f"{'own %':>6} {'total %':>7} {'limit':>5}  verdict")
    for rail, where, power, points, pct, at, own, total, limit, verdict in rows:
        location = f"({at[1]:.2f}, {at[2]:.2f})"
        own_text = f"{own:6.3f}" if own is not None else f"{'-':>6}"
        print(f"IR {rail:<4} {where:<9} {power:7.2f} {points:6d} {pct:7.3f} {location:>18} "
              f"{own_text} {total:7.3f} {limit:5.1f}  {verdict}")
    print()
    print("IR top %: the top grid's worst drop, anywhere (row top) or on the partition's supply pins; "
          "own %: the partition's own run; total %: their sum")
    for fault in faults:
        print(f"IR ERROR {fault}")
    print(f"IR {'FAIL' if faults else 'PASS'} {top}: {len(rows)} rows, {len(faults)} over the limit")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
