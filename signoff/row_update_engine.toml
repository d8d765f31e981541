include = "signoff/row_update_engine.limits.toml"
design = "design.json"

[vars]
stage = "final"                    # -D stage=place judges the placed database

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
lef = "build/lane/views/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/lane_slow.lib", typical = "build/lane/views/lane_typical.lib", fast = "build/lane/views/lane_fast.lib" }

[[macro]]
name = "pivot"
lef = "build/pivot/views/pivot.lef"
gds = "build/pivot/final.gds"
lib = { slow = "build/pivot/views/pivot_slow.lib", typical = "build/pivot/views/pivot_typical.lib", fast = "build/pivot/views/pivot_fast.lib" }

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
