include = "signoff/row_update_engine.limits.toml"
design = "design.json"
# The top holds about 150,000 cells with its partitions, so every tool gets four
# times its default time.
patience = 4

[vars]
stage = "final"                    # -D stage=place judges the placed database
views = "views"                    # -D views=views_placed reads the partitions' placed views

[files]
synth = "build/row_update_engine/synth.v"
odb = "build/row_update_engine/$stage.odb"
gds = "build/row_update_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/row_update_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/row_update_engine/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "lane"
lef = "build/lane/$views/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/$views/lane_slow.lib", typical = "build/lane/$views/lane_typical.lib", fast = "build/lane/$views/lane_fast.lib" }

[[macro]]
name = "pivot"
lef = "build/pivot/$views/pivot.lef"
gds = "build/pivot/final.gds"
lib = { slow = "build/pivot/$views/pivot_slow.lib", typical = "build/pivot/$views/pivot_typical.lib", fast = "build/pivot/$views/pivot_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the ports, each taken through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops take scan data, so the reset ports reach no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after global placement"

# The grid is fed where the chip's bumps stand: each rail's bumps 50 um apart
# in both directions, VSS offset from VDD by half a pitch, none over the strip
# that the east neighbour takes. Each bump feeds the M7 straps of its rail
# under its 16 um pad, at three points along each strap.
[power]
sources.VDD = [
  ["M7", 25.320, 19.0], ["M7", 25.320, 25.0], ["M7", 25.320, 31.0], ["M7", 25.320, 69.0],
  ["M7", 25.320, 75.0], ["M7", 25.320, 81.0], ["M7", 25.320, 119.0], ["M7", 25.320, 125.0],
  ["M7", 25.320, 131.0], ["M7", 68.520, 19.0], ["M7", 68.520, 25.0], ["M7", 68.520, 31.0],
  ["M7", 79.320, 19.0], ["M7", 79.320, 25.0], ["M7", 79.320, 31.0], ["M7", 68.520, 69.0],
  ["M7", 68.520, 75.0], ["M7", 68.520, 81.0], ["M7", 79.320, 69.0], ["M7", 79.320, 75.0],
  ["M7", 79.320, 81.0], ["M7", 68.520, 119.0], ["M7", 68.520, 125.0], ["M7", 68.520, 131.0],
  ["M7", 79.320, 119.0], ["M7", 79.320, 125.0], ["M7", 79.320, 131.0], ["M7", 122.520, 19.0],
  ["M7", 122.520, 25.0], ["M7", 122.520, 31.0], ["M7", 122.520, 69.0], ["M7", 122.520, 75.0],
  ["M7", 122.520, 81.0], ["M7", 122.520, 119.0], ["M7", 122.520, 125.0], ["M7", 122.520, 131.0],
  ["M7", 176.520, 19.0], ["M7", 176.520, 25.0], ["M7", 176.520, 31.0], ["M7", 176.520, 69.0],
  ["M7", 176.520, 75.0], ["M7", 176.520, 81.0], ["M7", 176.520, 119.0], ["M7", 176.520, 125.0],
  ["M7", 176.520, 131.0], ["M7", 219.720, 19.0], ["M7", 219.720, 25.0], ["M7", 219.720, 31.0],
  ["M7", 230.520, 19.0], ["M7", 230.520, 25.0], ["M7", 230.520, 31.0], ["M7", 219.720, 69.0],
  ["M7", 219.720, 75.0], ["M7", 219.720, 81.0], ["M7", 230.520, 69.0], ["M7", 230.520, 75.0],
  ["M7", 230.520, 81.0], ["M7", 219.720, 119.0], ["M7", 219.720, 125.0], ["M7", 219.720, 131.0],
  ["M7", 230.520, 119.0], ["M7", 230.520, 125.0], ["M7", 230.520, 131.0], ["M7", 273.720, 19.0],
  ["M7", 273.720, 25.0], ["M7", 273.720, 31.0], ["M7", 273.720, 69.0], ["M7", 273.720, 75.0],
  ["M7", 273.720, 81.0], ["M7", 273.720, 119.0], ["M7", 273.720, 125.0], ["M7", 273.720, 131.0],
  ["M7", 327.720, 19.0], ["M7", 327.720, 25.0], ["M7", 327.720, 31.0], ["M7", 327.720, 69.0],
  ["M7", 327.720, 75.0], ["M7", 327.720, 81.0], ["M7", 327.720, 119.0], ["M7", 327.720, 125.0],
  ["M7", 327.720, 131.0], ["M7", 370.920, 19.0], ["M7", 370.920, 25.0], ["M7", 370.920, 31.0],
  ["M7", 381.720, 19.0], ["M7", 381.720, 25.0], ["M7", 381.720, 31.0], ["M7", 370.920, 69.0],
  ["M7", 370.920, 75.0], ["M7", 370.920, 81.0], ["M7", 381.720, 69.0], ["M7", 381.720, 75.0],
  ["M7", 381.720, 81.0], ["M7", 370.920, 119.0], ["M7", 370.920, 125.0], ["M7", 370.920, 131.0],
  ["M7", 381.720, 119.0], ["M7", 381.720, 125.0], ["M7", 381.720, 131.0], ["M7", 424.920, 19.0],
  ["M7", 424.920, 25.0], ["M7", 424.920, 31.0], ["M7", 424.920, 69.0], ["M7", 424.920, 75.0],
  ["M7", 424.920, 81.0], ["M7", 424.920, 119.0], ["M7", 424.920, 125.0], ["M7", 424.920, 131.0],
  ["M7", 468.120, 19.0], ["M7", 468.120, 25.0], ["M7", 468.120, 31.0], ["M7", 478.920, 19.0],
  ["M7", 478.920, 25.0], ["M7", 478.920, 31.0], ["M7", 468.120, 69.0], ["M7", 468.120, 75.0],
  ["M7", 468.120, 81.0], ["M7", 478.920, 69.0], ["M7", 478.920, 75.0], ["M7", 478.920, 81.0],
  ["M7", 468.120, 119.0], ["M7", 468.120, 125.0], ["M7", 468.120, 131.0], ["M7", 478.920, 119.0],
  ["M7", 478.920, 125.0], ["M7", 478.920, 131.0],
]
sources.VSS = [
  ["M7", 46.280, 44.0], ["M7", 46.280, 50.0], ["M7", 46.280, 56.0], ["M7", 57.080, 44.0],
  ["M7", 57.080, 50.0], ["M7", 57.080, 56.0], ["M7", 46.280, 94.0], ["M7", 46.280, 100.0],
  ["M7", 46.280, 106.0], ["M7", 57.080, 94.0], ["M7", 57.080, 100.0], ["M7", 57.080, 106.0],
  ["M7", 46.280, 144.0], ["M7", 46.280, 150.0], ["M7", 46.280, 156.0], ["M7", 57.080, 144.0],
  ["M7", 57.080, 150.0], ["M7", 57.080, 156.0], ["M7", 100.280, 44.0], ["M7", 100.280, 50.0],
  ["M7", 100.280, 56.0], ["M7", 100.280, 94.0], ["M7", 100.280, 100.0], ["M7", 100.280, 106.0],
  ["M7", 100.280, 144.0], ["M7", 100.280, 150.0], ["M7", 100.280, 156.0], ["M7", 143.480, 44.0],
  ["M7", 143.480, 50.0], ["M7", 143.480, 56.0], ["M7", 154.280, 44.0], ["M7", 154.280, 50.0],
  ["M7", 154.280, 56.0], ["M7", 143.480, 94.0], ["M7", 143.480, 100.0], ["M7", 143.480, 106.0],
  ["M7", 154.280, 94.0], ["M7", 154.280, 100.0], ["M7", 154.280, 106.0], ["M7", 143.480, 144.0],
  ["M7", 143.480, 150.0], ["M7", 143.480, 156.0], ["M7", 154.280, 144.0], ["M7", 154.280, 150.0],
  ["M7", 154.280, 156.0], ["M7", 197.480, 44.0], ["M7", 197.480, 50.0], ["M7", 197.480, 56.0],
  ["M7", 197.480, 94.0], ["M7", 197.480, 100.0], ["M7", 197.480, 106.0], ["M7", 197.480, 144.0],
  ["M7", 197.480, 150.0], ["M7", 197.480, 156.0], ["M7", 251.480, 44.0], ["M7", 251.480, 50.0],
  ["M7", 251.480, 56.0], ["M7", 251.480, 94.0], ["M7", 251.480, 100.0], ["M7", 251.480, 106.0],
  ["M7", 251.480, 144.0], ["M7", 251.480, 150.0], ["M7", 251.480, 156.0], ["M7", 294.680, 44.0],
  ["M7", 294.680, 50.0], ["M7", 294.680, 56.0], ["M7", 305.480, 44.0], ["M7", 305.480, 50.0],
  ["M7", 305.480, 56.0], ["M7", 294.680, 94.0], ["M7", 294.680, 100.0], ["M7", 294.680, 106.0],
  ["M7", 305.480, 94.0], ["M7", 305.480, 100.0], ["M7", 305.480, 106.0], ["M7", 294.680, 144.0],
  ["M7", 294.680, 150.0], ["M7", 294.680, 156.0], ["M7", 305.480, 144.0], ["M7", 305.480, 150.0],
  ["M7", 305.480, 156.0], ["M7", 348.680, 44.0], ["M7", 348.680, 50.0], ["M7", 348.680, 56.0],
  ["M7", 348.680, 94.0], ["M7", 348.680, 100.0], ["M7", 348.680, 106.0], ["M7", 348.680, 144.0],
  ["M7", 348.680, 150.0], ["M7", 348.680, 156.0], ["M7", 402.680, 44.0], ["M7", 402.680, 50.0],
  ["M7", 402.680, 56.0], ["M7", 402.680, 94.0], ["M7", 402.680, 100.0], ["M7", 402.680, 106.0],
  ["M7", 402.680, 144.0], ["M7", 402.680, 150.0], ["M7", 402.680, 156.0], ["M7", 445.880, 44.0],
  ["M7", 445.880, 50.0], ["M7", 445.880, 56.0], ["M7", 456.680, 44.0], ["M7", 456.680, 50.0],
  ["M7", 456.680, 56.0], ["M7", 445.880, 94.0], ["M7", 445.880, 100.0], ["M7", 445.880, 106.0],
  ["M7", 456.680, 94.0], ["M7", 456.680, 100.0], ["M7", 456.680, 106.0], ["M7", 445.880, 144.0],
  ["M7", 445.880, 150.0], ["M7", 445.880, 156.0], ["M7", 456.680, 144.0], ["M7", 456.680, 150.0],
  ["M7", 456.680, 156.0], ["M7", 499.880, 44.0], ["M7", 499.880, 50.0], ["M7", 499.880, 56.0],
  ["M7", 499.880, 94.0], ["M7", 499.880, 100.0], ["M7", 499.880, 106.0], ["M7", 499.880, 144.0],
  ["M7", 499.880, 150.0], ["M7", 499.880, 156.0],
]
