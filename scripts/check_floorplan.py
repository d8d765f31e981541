"""Floorplan and scan check of a placed level against its targets.

Run inside OpenROAD (openroad -python) with the level's flow settings in the
environment, and CHECK_LEVEL and CHECK_ODB naming the level and its database.
CHECK_STAGE is place (the default) or final: utilization is judged on the
placed database and the SLVT share on the final one, and the other stage only
reports its figure. Prints one line per item and exits 1 if any fails.
"""
import os
import re
import sys

import odb

TARGETS = {
    "lane": {"utilization": 53.0, "top_layer": "M6", "supply_layer": "M6", "chains": 2, "macro": "fakeram_256x64"},
    "pivot": {"utilization": 52.0, "top_layer": "M6", "supply_layer": "M6", "chains": 2, "macro": "fakeregfile_128x64"},
    "row_update_engine": {"top_layer": "M7", "supply_layer": "M7", "chains": 3},
}
UTILIZATION_TOLERANCE = 2.0  # percentage points
SLVT_LIMIT = 35.0  # percent of the standard cells
MAX_CHANNEL = 12.0
FLUSH_TOLERANCE = 0.1  # um; a macro is shifted that far at most to put its pins on the routing tracks
CEDED_FRACTION = float(os.environ.get("CEDED_FRACTION", "0.04"))  # share of the width kept free for the east neighbour
PIN_LAYERS = {"south": "M5", "west": "M4", "east": "M4"}
TOP_EDGES = [("clk", "south"), ("axi_clk", "south"), ("rst_n", "south"), ("axi_rst_n", "south"),
             ("row_*", "south"), ("desc_*", "west"), ("axi_*", "west"), ("scan_*", "west"),
             ("test_mode", "west"), ("trace_*", "east")]

level, path = os.environ["CHECK_LEVEL"], os.environ["CHECK_ODB"]
if not os.path.isfile(path):
    print(f"FAIL  database                     {path} not found")
    sys.exit(1)
stage = os.environ.get("CHECK_STAGE", "place")
if stage not in ("place", "final"):
    print(f"FAIL  stage                        CHECK_STAGE is {stage}, not place or final")
    sys.exit(1)
target = TARGETS[level]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
scale = block.getDefUnits()
die = block.getDieArea()
core = block.getCoreArea()
results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item:<28} {detail}")


def note(item, detail):
    print(f"INFO  {item:<28} {detail}")


def um(value):
    return value / scale


def pin_edge(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    layer = box.getTechLayer().getName()
    if box.yMin() <= die.yMin():
        return "south", layer, box
    if box.xMin() <= die.xMin():
        return "west", layer, box
    if box.xMax() >= die.xMax():
        return "east", layer, box
    if box.yMax() >= die.yMax():
        return "north", layer, box
    return "inside", layer, box


def layer_number(name):
    return int(re.sub(r"\D", "", name))


signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"]
supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# UTILIZATION
# The targets hold at the start of placement. Fill cells, which the final
# database holds, are left out of the figure.
judged = report if stage == "place" else lambda item, passed, detail: note(item, detail)
filling = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_")
placed_cells = [inst for inst in block.getInsts() if not filling.match(inst.getMaster().getName())]
core_area = um(core.dx()) * um(core.dy())
used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in placed_cells)
utilization = 100.0 * used / core_area
if "utilization" in target:
    judged("utilization", abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core, target {target['utilization']:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")
else:
    row_area = sum(um(row.getBBox().dx()) * um(row.getBBox().dy()) for row in block.getRows())
    band = 100.0 * sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                       for inst in placed_cells if not inst.getMaster().isBlock()) / row_area
    judged("utilization", band < 70.0, f"{band:.1f}% of the band's rows, at most 70")

# THRESHOLD VOLTAGE
# The share counts standard cells by instance, taps, fill and decap aside.
judged = report if stage == "final" else lambda item, passed, detail: note(item, detail)
standard = [inst for inst in cells if not re.match(r"^(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
slvt = [inst for inst in standard if inst.getMaster().getName().endswith("_ASAP7_75t_SL")]
share = 100.0 * len(slvt) / len(standard) if standard else 100.0
judged("slvt_share", bool(standard) and share <= SLVT_LIMIT,
       f"{len(slvt)} of {len(standard)} cells SLVT ({share:.1f}%), at most {SLVT_LIMIT:.0f}%")

# ROUTING LAYERS
for setting, wanted in (("MAX_ROUTING_LAYER", target["top_layer"]), ("MIN_ROUTING_LAYER", None)):
    value = os.environ.get(setting, "")
    if wanted:
        report(f"setting/{setting}", value == wanted, f"{value or 'unset'}, target {wanted}")
    else:
        report(f"setting/{setting}", bool(value) and layer_number(value) >= 1, value or "unset")
pin_layers = {box.getTechLayer().getName() for bterm in signals for pin in bterm.getBPins() for box in pin.getBoxes()}
report("pins/layers", all(layer_number(name) <= layer_number(target["top_layer"]) for name in pin_layers),
       f"signal pins on {', '.join(sorted(pin_layers)) or 'nothing'}")
supply_layers = {box.getTechLayer().getName() for bterm in supplies for pin in bterm.getBPins() for box in pin.getBoxes()}
report("supply/layer", supply_layers == {target["supply_layer"]},
       f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}, target {target['supply_layer']}")
wires = {shape.getTechLayer().getName() for net in block.getNets() for swire in net.getSWires() for shape in swire.getWires()
         if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "ROUTING"}
report("supply/grid_layers", all(layer_number(name) <= layer_number(target["supply_layer"]) for name in wires),
       f"grid on {', '.join(sorted(wires)) or 'nothing'}")

# PIN SIDES
if level in ("lane", "pivot"):
    wrong = []
    for bterm in signals:
        edge, layer, box = pin_edge(bterm)
        if edge != "south" or layer != "M5":
            wrong.append(f"{bterm.getName()} {edge} {layer}")
    report("pins/south_M5", not wrong, f"{len(signals)} signal pins" if not wrong else "; ".join(wrong[:5]))
    edge, layer, box = pin_edge(block.findBTerm("clk"))
    middle = um(die.xMin() + die.dx() / 2)
    offset = abs(um((box.xMin() + box.xMax()) / 2) - middle) if box else None
    report("pins/clock_middle", box is not None and offset <= 1.0,
           f"clk {offset:.2f} um from the middle of the south edge" if box else "clk has no pin")
else:
    wrong = []
    for bterm in signals:
        name = bterm.getName()
        wanted = next((side for pattern, side in TOP_EDGES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        edge, layer, box = pin_edge(bterm)
        if wanted is None or edge != wanted or layer != PIN_LAYERS[wanted]:
            wrong.append(f"{name} {edge} {layer}")
    report("pins/sides", not wrong, f"{len(signals)} signal pins" if not wrong else "; ".join(wrong[:5]))
    far = [name for name in ("clk", "axi_clk", "rst_n", "axi_rst_n") if pin_edge(block.findBTerm(name))[2] is None
           or um(pin_edge(block.findBTerm(name))[2].xMax()) > 6.0]
    report("pins/southwest_corner", not far, "clocks and resets within 6 um of the corner" if not far else ", ".join(far))
    kept = um(die.xMax()) * (1.0 - CEDED_FRACTION)
    beyond = [bterm.getName() for bterm in signals if pin_edge(bterm)[0] == "south" and um(pin_edge(bterm)[2].xMax()) > kept]
    report("pins/south_kept", not beyond, f"south pins west of {kept:.1f} um" if not beyond else ", ".join(beyond[:5]))

# MACROS
if level in ("lane", "pivot"):
    placed = [inst for inst in macros if inst.getMaster().getName() == target["macro"]]
    report("macros/count", len(placed) == len(macros) and len(placed) > 0, f"{len(placed)} {target['macro']}")
    wrong = []
    for inst in placed:
        box = inst.getBBox()
        west = box.xMin() - core.xMin() < core.xMax() - box.xMax()
        wanted = "MY" if west else "R0"
        if inst.getOrient() != wanted:
            wrong.append(f"{inst.getName()} {inst.getOrient()}, wanted {wanted}")
        gap = um(box.xMin() - core.xMin()) if west else um(core.xMax() - box.xMax())
        if not 0 <= gap <= FLUSH_TOLERANCE:
            wrong.append(f"{inst.getName()} {gap:.3f} um from the core side")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    tops = sorted({inst.getBBox().yMax() for inst in placed})
    if not tops or not 0 <= um(core.yMax() - tops[-1]) <= FLUSH_TOLERANCE:
        wrong.append(f"no macro within {FLUSH_TOLERANCE} um of the core's north edge")
    report("macros/orientation", not wrong,
           f"pins face the logic, within {FLUSH_TOLERANCE} um of the core side" if not wrong else "; ".join(wrong[:4]))
else:
    row = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    names = [inst.getMaster().getName() for inst in row]
    report("macros/row", names == ["lane", "lane", "pivot", "lane", "lane"], " ".join(names))
    orientations = [inst.getOrient() for inst in row]
    report("macros/orientation", orientations == ["R0", "R0", "R0", "MY", "MY"], " ".join(orientations))
    channels = [um(right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(row, row[1:])]
    report("channels", all(0 < width <= MAX_CHANNEL for width in channels),
           "channel widths " + " ".join(f"{width:.1f}" for width in channels) + f" um, at most {MAX_CHANNEL:.0f}")
    kept = die.xMax() - int(die.dx() * CEDED_FRACTION)
    intruders = [inst.getName() for inst in macros if inst.getBBox().xMax() > kept]
    report("ceded_strip", not intruders, f"no partition east of {um(kept):.1f} um" if not intruders else ", ".join(intruders))

# KEEP-OUTS
# Global placement may leave a cell on a halo's fringe; the legalizer moves it
# out because no row lies in a halo. So the halo is held by its blockage and
# its missing rows, and no cell may overlap a macro.
halo_x = round(float(os.environ.get("MACRO_ROWS_HALO_X", "0")) * scale)
halo_y = round(float(os.environ.get("MACRO_ROWS_HALO_Y", "0")) * scale)


def overlaps(box, left, bottom, right, top):
    return box.xMax() > left and box.xMin() < right and box.yMax() > bottom and box.yMin() < top


rows = [row.getBBox() for row in block.getRows()]
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
uncovered, rowed, covered = [], [], []
for macro in macros:
    box = macro.getBBox()
    halo = (box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
    if level != "row_update_engine" and not any(
            blockage.xMin() <= max(halo[0], core.xMin()) and blockage.yMin() <= max(halo[1], core.yMin())
            and blockage.xMax() >= min(halo[2], core.xMax()) and blockage.yMax() >= min(halo[3], core.yMax())
            for blockage in blockages):
        uncovered.append(macro.getName())
    if any(overlaps(row, *halo) for row in rows):
        rowed.append(macro.getName())
    covered += [inst.getName() for inst in cells if inst.isPlaced() and overlaps(inst.getBBox(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
report("keep_outs/blockages", not uncovered, "a blockage over each macro and its halo" if not uncovered else ", ".join(uncovered))
report("keep_outs/rows", not rowed, f"no row within {halo_x / scale} x {halo_y / scale} um of a macro" if not rowed else ", ".join(rowed))
report("keep_outs/macros", not covered, "no cell on a macro" if not covered else f"{len(covered)} cells, e.g. {covered[0]}")
floating = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts() for iterm in inst.getITerms()
            if iterm.getSigType() in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
report("supply/pins", not floating, "every supply pin on a net of its kind" if not floating
       else f"{len(floating)} supply pins on no net of their kind, e.g. {floating[0]}")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
report("placed", not unplaced, "every instance placed" if not unplaced else f"{len(unplaced)} unplaced, e.g. {unplaced[0]}")

# SCAN CHAINS


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(net):
    """The net behind buffers, inverters, clock gates and scan_en gates."""
    while net is not None:
        out = driver(net)
        if out is None:
            return net
        master = out.getInst().getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master):
            net = out.getInst().findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = out.getInst().findITerm("CLK").getNet()
        elif scan_enable_gate(out.getInst()) is not None:
            net = scan_enable_gate(out.getInst()).getNet()
        else:
            return net
    return net


def scan_enable_gate(inst):
    """The data input of an AND2 gate whose other input is scan_en, or None."""
    if not re.match(r"AND2x\d+_ASAP7", inst.getMaster().getName()):
        return None
    first, second = inst.findITerm("A"), inst.findITerm("B")
    if port(source(first.getNet())) == "scan_en":
        return second
    if port(source(second.getNet())) == "scan_en":
        return first
    return None


def port(net):
    terms = list(net.getBTerms()) if net is not None else []
    return terms[0].getName() if terms else None


def loads(net):
    """Input pins on the net, seen through single-input buffers and scan_en gates."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        gate_input = scan_enable_gate(iterm.getInst())
        if master.startswith("BUF") or (gate_input is not None and gate_input.getMTerm().getName() ==
                                         iterm.getMTerm().getName()):
            found += loads(iterm.getInst().findITerm("Y").getNet())
        else:
            found.append(iterm)
    return found


def ports_reached(net):
    """Ports on the net, seen through single-input buffers."""
    found = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            found += ports_reached(iterm.getInst().findITerm("Y").getNet())
    return found


scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
plain = [inst.getName() for inst in cells if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())]
report("scan/all_flops", not plain and scan_flops, f"{len(scan_flops)} scan flops, no plain flop"
       if not plain else f"{len(plain)} plain flops, e.g. {plain[0]}")

async_ports = os.environ.get("SCAN_ASYNC_PORTS", "").split()
first_stages = {inst.getName() for inst in scan_flops if port(source(inst.findITerm("D").getNet())) in async_ports}
chains = []
on_chain = set()
problems = []
synchronizers = 0
planned = os.environ.get("SCAN_CHAINS", "").split()
planned_indices = [entry.split(":")[0] for entry in planned]
passing = []
for bterm in signals:
    match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
    if not match or bterm.getNet() is None:
        continue
    index = match[1]
    if index not in planned_indices:
        # A partition's chain passes through the top: port to block pin and back.
        inputs = [iterm for iterm in loads(bterm.getNet()) if iterm.getInst().getMaster().isBlock()
                  and iterm.getMTerm().getName().startswith("scan_in")]
        out = block.findBTerm(f"scan_out[{index}]")
        source_pin = driver(source(out.getNet())) if out is not None and out.getNet() is not None else None
        if len(inputs) == 1 and source_pin is not None and source_pin.getInst().getMaster().isBlock():
            passing.append(index)
        else:
            problems.append(f"scan_in[{index}] is on no chain and does not pass through a partition")
        continue
    net, members, ends = bterm.getNet(), [], None
    while True:
        scan_inputs = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SI"]
        reached = [name for name in ports_reached(net) if name == f"scan_out[{index}]"]
        if reached and not scan_inputs:
            ends = reached[0]
            break
        if len(scan_inputs) != 1:
            problems.append(f"chain {index} forks or stops after {len(members)} flops")
            break
        flop = scan_inputs[0].getInst()
        if flop.getName() in on_chain:
            problems.append(f"chain {index} loops at {flop.getName()}")
            break
        members.append(flop)
        on_chain.add(flop.getName())
        net = flop.findITerm("QN").getNet()
    if not members:
        continue
    clocks = {port(source(flop.findITerm("CLK").getNet())) for flop in members}
    chains.append((index, len(members), clocks, ends))
    if len(clocks) != 1:
        problems.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
    if members[-1].getName() in first_stages:
        problems.append(f"chain {index} ends on synchronizer stage {members[-1].getName()}")
    for stage, following in zip(members, members[1:]):
        if stage.getName() in first_stages:
            synchronizers += 1
            if source(following.findITerm("D").getNet()) != stage.findITerm("QN").getNet():
                problems.append(f"chain {index}: synchronizer {stage.getName()} is not followed by its second stage")

if async_ports:
    report("scan/synchronizers", synchronizers == len(first_stages) > 0,
           f"{synchronizers} of {len(first_stages)} synchronizer first stages followed by their second stage")
if passing:
    report("scan/pass_through", True, f"scan_in and scan_out {', '.join(sorted(passing, key=int))} pass through the partitions")
report("scan/chain_count", len(chains) == target["chains"] == len(planned),
       f"{len(chains)} chains stitched, {len(planned)} planned, target {target['chains']}")
for index, length, clocks, ends in chains:
    wanted = next((entry.split(":")[1] for entry in planned if entry.split(":")[0] == index), None)
    report(f"scan/chain_{index}", ends is not None and clocks == {wanted},
           f"{length} flops on {', '.join(map(str, clocks))} (planned {wanted}), ends at {ends}")
missing = len(scan_flops) - len(on_chain)
report("scan/coverage", missing == 0 and not problems,
       f"every scan flop on one chain" if missing == 0 and not problems else "; ".join(problems[:3]) or f"{missing} flops on no chain")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
