import sys
from pathlib import Path

import klayout.db as kdb

source, folder = sys.argv[1], Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)

# M2 WIRE IN THE STRIP
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal2 = layout.layer(kdb.LayerInfo(20, 0))
top.shapes(metal2).insert(kdb.DBox(509.0, 10.0, 510.0, 10.018))
layout.write(str(folder / "wire_in_strip.gds"))

# ONE LANE SHAPE MOVED
layout = kdb.Layout()
layout.read(source)
lane = layout.cell("lane")
metal4 = layout.layer(kdb.LayerInfo(40, 0))
shape = next(iter(lane.shapes(metal4).each()))
print(f"lane: {shape} on M4 moved 0.036 um east")
shape.transform(kdb.DTrans(0.036, 0.0))
layout.write(str(folder / "lane_shape_moved.gds"))
