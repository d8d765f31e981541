include = "signoff/pivot.limits.toml"
design = "designs/pivot.json"

[vars]
stage = "final"                    # -D stage=place judges the placed database

[files]
synth = "build/pivot/synth.v"
odb = "build/pivot/$stage.odb"
gds = "build/pivot/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pivot/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pivot/shift.sdc"]

# Port budgets of the partition: 700 ps outside of the 1,000 ps period in
# func, with 300 ps inside for each side of a path between partitions.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The bench is the top's, so it also simulates the other partitions' macros.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after global placement"
