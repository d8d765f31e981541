import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ROOT = Path(__file__).resolve().parent.parent
CELL_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
UNIT_COLORS = ["#4e79a7", "#f28e2b", "#59a14f", "#e15759", "#b07aa1", "#edc948", "#76b7b2", "#9c755f",
               "#ff9da7", "#8cd17d", "#a0cbe8", "#d37295", "#86bcb6", "#f1ce63", "#499894", "#ffbe7d"]
OTHER_COLOR = "#9a9a9a"
PARTITION_CELL_COLOR = "#c9d3df"
MACRO_COLOR = "#3b4a5e"
PIN_COLOR = "#d00000"
STRAP_COLOR = "#d4d4d4"
CEDED_COLOR = "#f4a582"
LOWEST_STRAP_LAYER = 4  # rails and via landings below M4 are left out
MACRO_HEIGHT = 2.0  # um
PIN_PIXELS = 3  # pins are drawn at least this size
MINIMUM_UNIT_SHARE = 0.002
STRAP_DATATYPE = 100


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    match = re.match(r"^([^/.]+)[/.]", name or "")
    return match[1] if match else None


def write_def(odb_path, def_path):
    openroad = shutil.which("openroad")
    if openroad is None:
        fail("openroad is not on the PATH")
    script = def_path.with_suffix(".tcl")
    script.write_text(f"read_db {odb_path}\nwrite_def {def_path}\n")
    def_path.unlink(missing_ok=True)
    run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    if run.returncode != 0 or not def_path.exists():
        fail(f"openroad could not write {def_path} from {odb_path}:\n{run.stdout}{run.stderr}")


def read_def(def_path, lef_files):
    options = db.LoadLayoutOptions()
    options.warn_level = 0  # layers left out on purpose are reported as unmapped
    config = options.lefdef_config
    config.lef_files = [str(path) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.special_routing_datatype = STRAP_DATATYPE
    config.instance_property_name = "name"
    config.pin_property_name = "pin"
    config.net_property_name = "net"
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


parser = argparse.ArgumentParser(description="PNG picture of a level's placed or routed database")
parser.add_argument("level")
parser.add_argument("odb", type=Path)
parser.add_argument("png", type=Path)
parser.add_argument("--size", type=int, default=800, help="pixels along the die's longer side")
arguments = parser.parse_args()

# INPUTS
if not arguments.odb.is_file():
    fail(f"no database {arguments.odb}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
kit_lefs = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
view_lefs = sorted(ROOT.glob("build/*/views/*.lef"))
lef_files = [kit_lefs / name for name in CELL_LEFS] + view_lefs
for path in lef_files:
    if not path.is_file():
        fail(f"no LEF {path}")
partitions = {path.stem: path.parent.parent for path in view_lefs}

scratch = ROOT / "build/pictures" / arguments.level
scratch.mkdir(parents=True, exist_ok=True)
write_def(arguments.odb.resolve(), scratch / f"{arguments.level}.def")
layout = read_def(scratch / f"{arguments.level}.def", lef_files)
top = layout.top_cell()
die = top.bbox()

# A partition is drawn from its own database of the same stage, so that the
# picture shows its cells and macros and not only its abstract.
masters = {instance.cell.name for instance in top.each_inst()}
inner = {}
for name in sorted(masters & partitions.keys()):
    odb_path = partitions[name] / arguments.odb.name
    if not odb_path.is_file():
        fail(f"no database {odb_path} for partition {name}")
    write_def(odb_path, scratch / f"{name}.def")
    inner[name] = read_def(scratch / f"{name}.def", lef_files)

# SHAPES BY CLASS
# Anything taller than a few cell rows is a macro.
macro_height = round(MACRO_HEIGHT / layout.dbu)
cells = {}
other_cells = db.Region()
partition_cells = db.Region()
macros = db.Region()
outlines = db.Region()


def collect(cell, transformation, own):
    for instance in cell.each_inst():
        master = instance.cell.name
        box = instance.bbox().transformed(transformation)
        if master.startswith("VIA_"):
            continue
        if master in inner:
            outlines.insert(box)
            partition = inner[master]
            collect(partition.top_cell(), transformation * instance.cplx_trans, False)
        elif instance.cell.bbox().height() > macro_height:
            macros.insert(box)
        elif not own:
            partition_cells.insert(box)
        else:
            unit = unit_of(instance.property("name"))
            if unit is None:
                other_cells.insert(box)
            else:
                cells.setdefault(unit, db.Region()).insert(box)


collect(top, db.ICplxTrans(), True)

straps = db.Region()
pins = []
supply_nets = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    number = re.match(r"M(\d+)", info.name or "")
    if info.datatype == STRAP_DATATYPE and number and int(number[1]) >= LOWEST_STRAP_LAYER:
        straps.insert(top.shapes(index))
    if info.datatype == STRAP_DATATYPE:
        for shape in top.shapes(index).each():
            supply_nets.add(shape.property("net"))
for index in layout.layer_indexes():
    if (layout.get_info(index).name or "").endswith(".PIN"):
        for shape in top.shapes(index).each():
            if shape.property("pin") not in supply_nets:
                pins.append(shape.bbox())

# The strip that a later revision cedes, where the level's configuration has one.
ceded = db.Region()
config = ROOT / "flow" / arguments.level / "config.mk"
fraction = re.search(r"^export CEDED_FRACTION = ([\d.]+)", config.read_text(), re.M) if config.is_file() else None
if fraction:
    ceded.insert(db.Box(die.right - round(float(fraction[1]) * die.width()), die.bottom, die.right, die.top))

# PICTURE LAYOUT
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(arguments.level)
scale = max(die.width(), die.height()) / (arguments.size * 0.96)  # database units per pixel
styles = []


def add_layer(region, style, label=None):
    number = len(styles) + 1
    index = picture.layer(number, 0)
    canvas.shapes(index).insert(region)
    styles.append((index, number, style, label))


minimum_pin = int(PIN_PIXELS * scale)
pin_region = db.Region()
for box in pins:
    center = box.center()
    half_width = max(box.width(), minimum_pin) // 2
    half_height = max(box.height(), minimum_pin) // 2
    pin_region.insert(db.Box(center.x - half_width, center.y - half_height,
                             center.x + half_width, center.y + half_height))

# Units too small to see are drawn with the other cells.
total = other_cells.count() + sum(region.count() for region in cells.values())
ranked = []
for unit, region in sorted(cells.items(), key=lambda item: -item[1].count()):
    if region.count() < MINIMUM_UNIT_SHARE * total:
        other_cells.insert(region)
    else:
        ranked.append((unit, region))
add_layer(ceded, {"fill": CEDED_COLOR, "frame": CEDED_COLOR, "dither": 9, "width": 1}, "ceded strip")
add_layer(straps, {"fill": STRAP_COLOR, "frame": STRAP_COLOR, "dither": 1, "width": 1}, "supply straps")
if not partition_cells.is_empty():
    add_layer(partition_cells, {"fill": PARTITION_CELL_COLOR, "frame": PARTITION_CELL_COLOR, "dither": 0},
              "partition cells")
add_layer(other_cells, {"fill": OTHER_COLOR, "frame": OTHER_COLOR, "dither": 0}, "other cells")
for (unit, region), color in zip(ranked, UNIT_COLORS * 4):
    add_layer(region, {"fill": color, "frame": color, "dither": 0}, unit)
add_layer(macros, {"fill": MACRO_COLOR, "frame": "#000000", "dither": 5, "width": 2}, "macros")
add_layer(outlines, {"fill": "#000000", "frame": "#000000", "dither": 1, "width": 2}, "partitions")
add_layer(db.Region(die), {"fill": "#000000", "frame": "#000000", "dither": 1, "width": 1})
add_layer(pin_region, {"fill": PIN_COLOR, "frame": PIN_COLOR, "dither": 0}, "signal pins")

# LEGEND
# Swatches and labels go below the die, in rows as wide as the die or 400
# pixels, whichever is wider. Labels are drawn in the viewer's own font, about
# 8 pixels a character.
labels = db.Shapes()


def label_at(string, x, y):
    text = db.Text(string, x, y)
    text.valign = db.Text.VAlignCenter
    labels.insert(text)


gap = int(14 * scale)
swatch = int(10 * scale)
legend_right = max(die.right, die.left + int(400 * scale))
x = die.left
y = die.bottom - 2 * gap - swatch
extent = db.Box(die)
for index, number, style, label in styles:
    if label is None or canvas.shapes(index).is_empty():
        continue
    entry_width = swatch + gap // 2 + int(8 * scale) * len(label) + gap
    if x + entry_width > legend_right and x > die.left:
        x = die.left
        y -= swatch + gap
    canvas.shapes(index).insert(db.Box(x, y, x + swatch, y + swatch))
    label_at(label, x + swatch + gap // 2, y + swatch // 2)
    extent += db.Box(x, y, x + entry_width, y + swatch)
    x += entry_width
title = f"{arguments.level}, {arguments.odb.name}, {die.width() * picture.dbu:g} x {die.height() * picture.dbu:g} um"
label_at(title, die.left, y - gap - swatch // 2)
extent += db.Box(die.left, y - gap - swatch, die.left + int(8 * scale) * len(title), y)
add_layer(db.Region(), {"fill": "#000000", "frame": "#000000", "dither": 1})
canvas.shapes(styles[-1][0]).insert(labels)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.show_layout(picture, False)
view.clear_layers()
for index, number, style, label in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(style["fill"][1:], 16)
    properties.frame_color = int(style["frame"][1:], 16)
    properties.dither_pattern = style["dither"]
    properties.width = style.get("width", 0)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
bounds = (canvas.bbox() + extent).enlarged(int(8 * scale), int(8 * scale))
width = round(bounds.width() / scale)
height = round(bounds.height() / scale)
view.zoom_box(db.DBox(bounds.left * picture.dbu, bounds.bottom * picture.dbu,
                      bounds.right * picture.dbu, bounds.top * picture.dbu))
arguments.png.parent.mkdir(parents=True, exist_ok=True)
view.save_image_with_options(str(arguments.png), width, height, 0, 1, 0,
                             db.DBox(bounds.left * picture.dbu, bounds.bottom * picture.dbu,
                                     bounds.right * picture.dbu, bounds.top * picture.dbu), False)
print(f"layout_picture: {arguments.png} ({width} x {height} px, {os.path.getsize(arguments.png)} bytes)")
