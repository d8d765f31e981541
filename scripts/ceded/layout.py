import argparse
import os
import sys

import klayout.db as kdb

STRIP_X = 508.8                     # um, west edge of the ceded strip
PARTITION_CELLS = ["lane", "pivot"]
SRAM_CELLS = ["fakeram_256x64", "fakeregfile_128x64"]


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {path} not found")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL  {path} has {len(tops)} top cells")
    return layout, tops[0]


# EMPTY STRIP
def check_strip(path):
    layout, top = load(path)
    strip = kdb.DBox(STRIP_X, -1e4, 1e4, 1e4).to_itype(layout.dbu)
    faults = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec_overlapping(index, strip)
        count, first = 0, None
        while not shapes.at_end():
            if first is None:
                first = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            count += 1
            shapes.next()
        if count:
            faults.append(f"{count} shapes on layer {layout.get_info(index)} east of x = {STRIP_X} um, e.g. {first}")
    reaching = [f"{instance.cell.name} at {instance.dcplx_trans}" for instance in top.each_overlapping_inst(strip)]
    if reaching:
        faults.append(f"{len(reaching)} cell instances reach east of x = {STRIP_X} um, e.g. {reaching[0]}")
    print(f"{path}: top cell {top.name}, {top.dbbox()}, {len(list(layout.layer_indexes()))} layers read "
          f"against x = {STRIP_X} um")
    return faults


# PARTITION LAYOUTS
def subtree(layout, names):
    found = set()
    for name in names:
        cell = layout.cell(name)
        if cell is not None:
            found.add(name)
            found.update(layout.cell(index).name for index in cell.called_cells())
    return found


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def instances(cell):
    return sorted((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a),
                   str(instance.b)) for instance in cell.each_inst())


def compare_cell(name, base, ceded):
    """Own shapes of one cell, XOR per layer, then its texts and instances."""
    base_cell, ceded_cell = base.cell(name), ceded.cell(name)
    base_layers, ceded_layers = layer_map(base), layer_map(ceded)
    faults = []
    shapes = 0
    for key in sorted(set(base_layers) | set(ceded_layers)):
        regions, texts = [], []
        for layout, cell, layers in ((base, base_cell, base_layers), (ceded, ceded_cell, ceded_layers)):
            region, text = kdb.Region(), kdb.Texts()
            if key in layers:
                region = kdb.Region(cell.shapes(layers[key]))
                text = kdb.Texts(cell.shapes(layers[key]))
            regions.append(region)
            texts.append(sorted((item.string, item.x, item.y) for item in text.each()))
        shapes += regions[0].count()
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            box = difference.bbox().to_dtype(base.dbu)
            faults.append(f"{name}: layer {key[0]}/{key[1]} differs in {difference.count()} polygons within {box}")
        if texts[0] != texts[1]:
            faults.append(f"{name}: layer {key[0]}/{key[1]} has other labels")
    if instances(base_cell) != instances(ceded_cell):
        faults.append(f"{name}: its cell instances differ")
    return faults, shapes


def check_partitions(base_path, ceded_path):
    if os.path.realpath(base_path) == os.path.realpath(ceded_path):
        return ["the base and the ceded revision name the same file"]
    base, base_top = load(base_path)
    ceded, ceded_top = load(ceded_path)
    if base_top.dbbox() == ceded_top.dbbox():
        return ["both layouts have the same extent, so they are not the two revisions"]
    faults = []
    for name in PARTITION_CELLS + SRAM_CELLS:
        if base.cell(name) is None or ceded.cell(name) is None:
            faults.append(f"cell {name} is missing from the {'base' if base.cell(name) is None else 'ceded'} layout")
    if faults:
        return faults

    # Every cell under a partition, SRAM and standard cells too, cell by cell.
    base_cells, ceded_cells = subtree(base, PARTITION_CELLS), subtree(ceded, PARTITION_CELLS)
    for name in sorted(base_cells ^ ceded_cells):
        faults.append(f"cell {name} is under a partition in one layout only")
    compared = 0
    for name in sorted(base_cells & ceded_cells):
        cell_faults, shapes = compare_cell(name, base, ceded)
        faults.extend(cell_faults)
        compared += shapes
        if name in PARTITION_CELLS + SRAM_CELLS:
            print(f"{name:<20} {shapes:>9} own shapes, {len(instances(base.cell(name))):>6} instances, "
                  f"{'same' if not cell_faults else 'DIFFERENT'}")
    print(f"{len(base_cells & ceded_cells)} cells under the partitions compared, {compared} shapes in the base")

    # Partition instances in each top cell.
    places = []
    for top in (base_top, ceded_top):
        places.append(sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in top.each_inst()
                             if instance.cell.name in PARTITION_CELLS))
    for place in places[0]:
        print(f"{place[0]:<8} at {place[1]}")
    if len(places[0]) != 5:
        faults.append(f"the base top cell holds {len(places[0])} partitions, not 5")
    if places[0] != places[1]:
        faults.append(f"the partitions stand elsewhere in the ceded top cell: {places[1]}")
    return faults


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="check", required=True)
strip_parser = commands.add_parser("strip")
strip_parser.add_argument("ceded")
partitions = commands.add_parser("partitions")
partitions.add_argument("base")
partitions.add_argument("ceded")
arguments = parser.parse_args()

if arguments.check == "strip":
    faults = check_strip(arguments.ceded)
else:
    faults = check_partitions(arguments.base, arguments.ceded)
for fault in faults:
    print(f"FAIL  {fault}")
print(f"{'FAIL' if faults else 'PASS'}  {arguments.check} (layout): {len(faults)} faults")
sys.exit(1 if faults else 0)
