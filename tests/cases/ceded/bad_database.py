import sys
from pathlib import Path

import odb

source, folder = sys.argv[1], Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)


def fresh():
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    return database, database.getChip().getBlock()


def microns(block, value):
    return round(value * block.getDefUnits())


# SOUTH PIN ONE M5 PITCH EAST
database, block = fresh()
bterm = block.findBTerm("row_wr_data[0]")
bpin = list(bterm.getBPins())[0]
boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
status = bpin.getPlacementStatus()
odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(bterm)
for layer, x_min, y_min, x_max, y_max in boxes:
    odb.dbBox.create(bpin, layer, x_min + microns(block, 0.048), y_min, x_max + microns(block, 0.048), y_max)
bpin.setPlacementStatus(status)
odb.write_db(database, str(folder / "pin_moved.odb"))

# A CELL IN THE STRIP
database, block = fresh()
inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("BUF") and inst.isPlaced())
inst.setLocation(microns(block, 509.0), inst.getLocation()[1])
print(f"{inst.getName()} moved to x = 509.0 um")
odb.write_db(database, str(folder / "cell_in_strip.odb"))

# A LANE ONE M5 PITCH EAST
database, block = fresh()
lane = block.findInst("u_lane3")
lane.setPlacementStatus("PLACED")
lane.setLocation(lane.getLocation()[0] + microns(block, 0.048), lane.getLocation()[1])
lane.setPlacementStatus("FIRM")
odb.write_db(database, str(folder / "lane_moved.odb"))
