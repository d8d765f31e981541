import argparse
import os
import re
import sys
from pathlib import Path

import odb

STRIP_X = 508.8    # um, west edge of the ceded strip and east edge of the ceded die
BAND_TOP = 42.0    # um, the top band that holds the west and east pins
PARTITIONS = {"u_lane0": "lane", "u_lane1": "lane", "u_lane2": "lane", "u_lane3": "lane", "u_pivot": "pivot"}


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"FAIL  {path} holds no block")
    return block


def distinct(base_path, ceded_path):
    if os.path.realpath(base_path) == os.path.realpath(ceded_path):
        sys.exit("FAIL  the base and the ceded revision name the same file")


def microns(block, value):
    return value / block.getDefUnits()


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[bterm.getName()] = (sorted(boxes), bterm.getIoType())
    return shapes


def shown(block, boxes):
    return "; ".join(f"{layer} {microns(block, x_min):.3f} {microns(block, y_min):.3f} {microns(block, x_max):.3f} "
                     f"{microns(block, y_max):.3f}" for layer, x_min, y_min, x_max, y_max in boxes)


def edge_of(die, boxes):
    if not boxes:
        return "none"
    sides = set()
    for layer, x_min, y_min, x_max, y_max in boxes:
        if y_min == die.yMin():
            sides.add("south")
        if x_min == die.xMin():
            sides.add("west")
        if x_max == die.xMax():
            sides.add("east")
        if y_max == die.yMax():
            sides.add("north")
    return "+".join(sorted(sides)) or "inside"


def group_of(name):
    return re.match(r"(row_[a-z]+|[a-z]+)", name)[1]


# PINS
def check_pins(base_path, ceded_path, report_path):
    distinct(base_path, ceded_path)
    base, ceded = load(base_path), load(ceded_path)
    base_die, ceded_die = base.getDieArea(), ceded.getDieArea()
    strip = round(STRIP_X * ceded.getDefUnits())
    band = round(BAND_TOP * ceded.getDefUnits())
    faults = []
    if ceded_die.xMax() != strip:
        faults.append(f"the ceded die ends at x = {microns(ceded, ceded_die.xMax())} um, not {STRIP_X}")
    if base_die.xMax() <= strip:
        faults.append(f"the base die ends at x = {microns(base, base_die.xMax())} um, west of the strip")
    if (base_die.xMin(), base_die.yMin(), base_die.yMax()) != (ceded_die.xMin(), ceded_die.yMin(), ceded_die.yMax()):
        faults.append("the two dies differ in their west, south or north edge")
    base_pins, ceded_pins = pin_shapes(base), pin_shapes(ceded)
    for name in sorted(set(ceded_pins) - set(base_pins)):
        faults.append(f"{name} is a pin of the ceded revision only")

    groups = {}
    east_order = {"base": [], "ceded": []}
    for name, (boxes, direction) in sorted(base_pins.items()):
        edge = edge_of(base_die, boxes)
        key = (edge, boxes[0][0] if boxes else "-", group_of(name))
        group = groups.setdefault(key, {"pins": 0, "base": [], "ceded": [], "faults": 0})
        group["pins"] += 1
        if name not in ceded_pins:
            faults.append(f"{name} is missing from the ceded revision")
            group["faults"] += 1
            continue
        new_boxes, new_direction = ceded_pins[name]
        fault = None
        if new_direction != direction:
            fault = f"{name} changed its direction"
        elif edge in ("south", "west"):
            if new_boxes != boxes:
                fault = f"{name} ({edge}) moved or changed shape: {shown(base, boxes)} to {shown(ceded, new_boxes)}"
        elif edge == "east":
            moved = [(layer, x_min - base_die.xMax() + strip, y_min, x_max - base_die.xMax() + strip, y_max)
                     for layer, x_min, y_min, x_max, y_max in boxes]
            if new_boxes != moved:
                fault = f"{name} is not on the new east edge with its base layer, size and y: {shown(ceded, new_boxes)}"
            elif max(box[4] for box in new_boxes) > band:
                fault = f"{name} lies above the band"
            east_order["base"].append((boxes[0][2], name))
            east_order["ceded"].append((new_boxes[0][2], name))
        else:
            fault = f"{name} is on no south, west or east edge of the base ({edge})"
        if fault:
            faults.append(fault)
            group["faults"] += 1
        group["base"].extend(boxes)
        group["ceded"].extend(new_boxes)
    if [name for y, name in sorted(east_order["base"])] != [name for y, name in sorted(east_order["ceded"])]:
        faults.append("the east pins changed their order")

    # REPORT TABLE
    def span(block, edge, boxes):
        if not boxes:
            return "-"
        if edge == "south":
            return (f"x {microns(block, min(b[1] for b in boxes)):.3f} to {microns(block, max(b[3] for b in boxes)):.3f}"
                    f", y {microns(block, min(b[2] for b in boxes)):.3f}")
        edge_x = min(b[1] for b in boxes) if edge == "west" else max(b[3] for b in boxes)
        return (f"x {microns(block, edge_x):.3f}"
                f", y {microns(block, min(b[2] for b in boxes)):.3f} to {microns(block, max(b[4] for b in boxes)):.3f}")

    lines = [f"Base   {base_path}, die {microns(base, base_die.xMax()):.3f} x {microns(base, base_die.yMax()):.3f} um",
             f"Ceded  {ceded_path}, die {microns(ceded, ceded_die.xMax()):.3f} x {microns(ceded, ceded_die.yMax()):.3f} um",
             "", f"{'Edge':<6} {'Layer':<6} {'Group':<10} {'Pins':>5}  {'Base (um)':<34} {'Ceded (um)':<34} Result"]
    sides = ["south", "west", "east"]
    for (edge, layer, group_name), group in sorted(groups.items(), key=lambda item: (
            sides.index(item[0][0]) if item[0][0] in sides else 3, item[0][2])):
        if group["faults"]:
            result = f"{group['faults']} changed"
        elif edge == "east":
            result = "moved to the new edge, order kept"
        else:
            result = "unchanged"
        lines.append(f"{edge:<6} {layer:<6} {group_name:<10} {group['pins']:>5}  {span(base, edge, group['base']):<34} "
                     f"{span(ceded, edge, group['ceded']):<34} {result}")
    lines.append("")
    lines.append(f"{len(base_pins)} signal pins compared; supply pins are the M7 straps, built again with the grid.")
    Path(report_path).parent.mkdir(parents=True, exist_ok=True)
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return faults


# EMPTY STRIP
def check_strip(ceded_path):
    block = load(ceded_path)
    strip = round(STRIP_X * block.getDefUnits())
    found = {}

    def over(kind, name, x_max):
        if x_max > strip:
            found.setdefault(kind, []).append(f"{name} to x = {microns(block, x_max)}")

    die = block.getDieArea()
    over("die", "die", die.xMax())
    for inst in block.getInsts():
        if inst.isPlaced():
            over("cell", inst.getName(), inst.getBBox().xMax())
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    wire_shapes = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    wire_shapes += 1
                    over("wire or via", net.getName(), shape.shape.xMax())
        for special in net.getSWires():
            for box in special.getWires():
                over("supply wire or via", net.getName(), box.xMax())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                over("pin", bterm.getName(), box.xMax())
    for fill in block.getFills():
        over("fill", "fill", fill.getRect().xMax())
    for blockage in block.getObstructions():
        over("obstruction", "obstruction", blockage.getBBox().xMax())
    print(f"{ceded_path}: {len(block.getInsts())} cells, {wire_shapes} wire and via shapes, "
          f"{len(block.getFills())} fill shapes read against x = {STRIP_X} um")
    return [f"{len(items)} of kind {kind} east of x = {STRIP_X} um, e.g. {items[0]}" for kind, items in found.items()]


# PARTITION PLACES
def check_partitions(base_path, ceded_path):
    distinct(base_path, ceded_path)
    base, ceded = load(base_path), load(ceded_path)
    if base.getDieArea().xMax() == ceded.getDieArea().xMax():
        return ["both databases have the same outline, so they are not the two revisions"]
    faults = []
    places = {}
    for label, block in (("base", base), ("ceded", ceded)):
        found = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
        if set(found) != set(PARTITIONS):
            faults.append(f"the {label} database has the partitions {sorted(found)}")
        for name, inst in found.items():
            places.setdefault(name, {})[label] = (inst.getMaster().getName(), *inst.getLocation(),
                                                  inst.getOrient(), inst.getPlacementStatus())
    for name, master in PARTITIONS.items():
        entry = places.get(name, {})
        base_place, ceded_place = entry.get("base"), entry.get("ceded")
        print(f"{name:<8} base {base_place}  ceded {ceded_place}")
        if base_place is None or ceded_place is None:
            continue
        if base_place[0] != master:
            faults.append(f"{name} is a {base_place[0]}, not a {master}")
        if base_place != ceded_place:
            faults.append(f"{name} moved, turned or changed: {base_place} to {ceded_place}")
    return faults


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="check", required=True)
pins = commands.add_parser("pins")
pins.add_argument("base")
pins.add_argument("ceded")
pins.add_argument("report")
strip_parser = commands.add_parser("strip")
strip_parser.add_argument("ceded")
partitions = commands.add_parser("partitions")
partitions.add_argument("base")
partitions.add_argument("ceded")
arguments = parser.parse_args()

if arguments.check == "pins":
    faults = check_pins(arguments.base, arguments.ceded, arguments.report)
elif arguments.check == "strip":
    faults = check_strip(arguments.ceded)
else:
    faults = check_partitions(arguments.base, arguments.ceded)
for fault in faults:
    print(f"FAIL  {fault}")
print(f"{'FAIL' if faults else 'PASS'}  {arguments.check}: {len(faults)} faults")
sys.exit(1 if faults else 0)
