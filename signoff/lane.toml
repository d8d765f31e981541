include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[vars]
stage = "final"                    # -D stage=place judges the placed database

[files]
synth = "build/lane/synth.v"
odb = "build/lane/$stage.odb"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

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
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The bench is the top's, so it also simulates the other partitions' macros.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["load_data[240]", "load_data[241]", "load_data[242]", "load_data[243]", "load_data[244]", "load_data[245]", "load_data[246]", "load_data[247]", "load_data[248]", "load_data[249]", "load_data[250]", "load_data[251]", "load_data[252]", "load_data[253]", "load_data[254]", "load_data[255]"]
reason = "a load beat carries five 48-bit entries in bits 239 to 0, and bits 255 to 240 are always zero"

[[allow]]
what = "unread_input"
names = ["cmd_len[7]"]
reason = "the row store holds a target's entries after the leading one, so the context keeps the length less one in seven bits, and 1 to 128 entries never need the top bit"
