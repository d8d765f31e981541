include = "signoff/row_update_engine.limits.toml"
design = "design.json"
# The top holds about 150,000 cells with its partitions, so every tool gets four
# times its default time.
patience = 4

[vars]
stage = "final"                    # -D stage=place judges the placed database
views = "views"                    # -D views=views_placed reads the partitions' placed views

[files]
synth = "build/row_update_engine/synth.v"          # the base's netlist, which the ECO places again
odb = "build/row_update_engine_ceded/$stage.odb"
gds = "build/row_update_engine_ceded/final.gds"

# The revision keeps the base's ports, and its pins keep their edges and
# order. Left out, since they change by design:
# - pins and outline: the die ends at x = 508.8 um and the trace pins move onto
#   that edge (scripts/ceded checks every pin and the empty strip);
# - logic: the top's chains are stitched again by location on the new
#   placement, so the scan inputs of most of the top's registers change; the
#   functional logic is proved by equiv against the base's netlist (files.synth);
# - netlist and clock_tree: the top's repair buffers and clock tree are built
#   again for the new placement;
# - placement and base_layers: the top's cells are placed and routed again.
# The partitions' layouts are compared with the base's by scripts/ceded.
[frozen]
start = "build/row_update_engine/final.odb"
keep = ["ports", "pin_order"]
reason = "the ceded-strip revision places, clocks and routes the top again in the narrower outline"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are word aligned and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]"]
reason = "no register holds bits 9:2: CONTROL keeps bits 1:0, ROW_BASE bits 31:10, and the counters clear on any write"

[[allow]]
what = "unread_input"
names = ["desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "every descriptor word carries its fields in bits 27:0, and bits 63:28 are ignored"

[[allow]]
what = "unread_input"
names = ["row_rdata_data[240]", "row_rdata_data[241]", "row_rdata_data[242]", "row_rdata_data[243]", "row_rdata_data[244]", "row_rdata_data[245]", "row_rdata_data[246]", "row_rdata_data[247]", "row_rdata_data[248]", "row_rdata_data[249]", "row_rdata_data[250]", "row_rdata_data[251]", "row_rdata_data[252]", "row_rdata_data[253]", "row_rdata_data[254]", "row_rdata_data[255]"]
reason = "a read beat carries five 48-bit entries in bits 239:0, and bits 255:240 are ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2)"

[[allow]]
what = "constant_output"
names = ["row_rreq_addr[0]", "row_rreq_addr[1]", "row_rreq_addr[2]", "row_rreq_addr[3]", "row_rreq_addr[4]", "row_wr_addr[0]", "row_wr_addr[1]", "row_wr_addr[2]", "row_wr_addr[3]", "row_wr_addr[4]"]
reason = "row addresses are 32-byte aligned beat addresses"

[[allow]]
what = "constant_output"
names = ["row_wr_data[240]", "row_wr_data[241]", "row_wr_data[242]", "row_wr_data[243]", "row_wr_data[244]", "row_wr_data[245]", "row_wr_data[246]", "row_wr_data[247]", "row_wr_data[248]", "row_wr_data[249]", "row_wr_data[250]", "row_wr_data[251]", "row_wr_data[252]", "row_wr_data[253]", "row_wr_data[254]", "row_wr_data[255]"]
reason = "a write beat carries five 48-bit entries in bits 239:0, and bits 255:240 are driven low"

[[allow]]
what = "constant_output"
names = ["trace_data[31]"]
reason = "trace event codes run from 1 to 4, so bit 31 of an event is always 0"

# The grid is fed where the chip's bumps stand, as in the base: each rail's
# bumps 50 um apart in both directions, VSS offset from VDD by half a pitch,
# none over the ceded strip. Each bump feeds the M7 straps of its rail under
# its 16 um pad, at three points along each strap within the core. The
# sources are generated by scripts/power/sources.py --width 508.8, which gives
# the base's list unchanged, so that both outlines are fed and judged alike.
[power]
sources.VDD = [
  ["M7", 25.320, 19.0], ["M7", 25.320, 25.0], ["M7", 25.320, 31.0], ["M7", 25.320, 69.0],
  ["M7", 25.320, 75.0], ["M7", 25.320, 81.0], ["M7", 25.320, 119.0], ["M7", 25.320, 125.0],
  ["M7", 25.320, 131.0], ["M7", 25.320, 169.0], ["M7", 25.320, 174.4], ["M7", 68.520, 19.0],
  ["M7", 68.520, 25.0], ["M7", 68.520, 31.0], ["M7", 79.320, 19.0], ["M7", 79.320, 25.0],
  ["M7", 79.320, 31.0], ["M7", 68.520, 69.0], ["M7", 68.520, 75.0], ["M7", 68.520, 81.0],
  ["M7", 79.320, 69.0], ["M7", 79.320, 75.0], ["M7", 79.320, 81.0], ["M7", 68.520, 119.0],
  ["M7", 68.520, 125.0], ["M7", 68.520, 131.0], ["M7", 79.320, 119.0], ["M7", 79.320, 125.0],
  ["M7", 79.320, 131.0], ["M7", 68.520, 169.0], ["M7", 68.520, 174.4], ["M7", 79.320, 169.0],
  ["M7", 79.320, 174.4], ["M7", 122.520, 19.0], ["M7", 122.520, 25.0], ["M7", 122.520, 31.0],
  ["M7", 122.520, 69.0], ["M7", 122.520, 75.0], ["M7", 122.520, 81.0], ["M7", 122.520, 119.0],
  ["M7", 122.520, 125.0], ["M7", 122.520, 131.0], ["M7", 122.520, 169.0], ["M7", 122.520, 174.4],
  ["M7", 176.520, 19.0], ["M7", 176.520, 25.0], ["M7", 176.520, 31.0], ["M7", 176.520, 69.0],
  ["M7", 176.520, 75.0], ["M7", 176.520, 81.0], ["M7", 176.520, 119.0], ["M7", 176.520, 125.0],
  ["M7", 176.520, 131.0], ["M7", 176.520, 169.0], ["M7", 176.520, 174.4], ["M7", 219.720, 19.0],
  ["M7", 219.720, 25.0], ["M7", 219.720, 31.0], ["M7", 230.520, 19.0], ["M7", 230.520, 25.0],
  ["M7", 230.520, 31.0], ["M7", 219.720, 69.0], ["M7", 219.720, 75.0], ["M7", 219.720, 81.0],
  ["M7", 230.520, 69.0], ["M7", 230.520, 75.0], ["M7", 230.520, 81.0], ["M7", 219.720, 119.0],
  ["M7", 219.720, 125.0], ["M7", 219.720, 131.0], ["M7", 230.520, 119.0], ["M7", 230.520, 125.0],
  ["M7", 230.520, 131.0], ["M7", 219.720, 169.0], ["M7", 219.720, 174.4], ["M7", 230.520, 169.0],
  ["M7", 230.520, 174.4], ["M7", 273.720, 19.0], ["M7", 273.720, 25.0], ["M7", 273.720, 31.0],
  ["M7", 273.720, 69.0], ["M7", 273.720, 75.0], ["M7", 273.720, 81.0], ["M7", 273.720, 119.0],
  ["M7", 273.720, 125.0], ["M7", 273.720, 131.0], ["M7", 273.720, 169.0], ["M7", 273.720, 174.4],
  ["M7", 327.720, 19.0], ["M7", 327.720, 25.0], ["M7", 327.720, 31.0], ["M7", 327.720, 69.0],
  ["M7", 327.720, 75.0], ["M7", 327.720, 81.0], ["M7", 327.720, 119.0], ["M7", 327.720, 125.0],
  ["M7", 327.720, 131.0], ["M7", 327.720, 169.0], ["M7", 327.720, 174.4], ["M7", 370.920, 19.0],
  ["M7", 370.920, 25.0], ["M7", 370.920, 31.0], ["M7", 381.720, 19.0], ["M7", 381.720, 25.0],
  ["M7", 381.720, 31.0], ["M7", 370.920, 69.0], ["M7", 370.920, 75.0], ["M7", 370.920, 81.0],
  ["M7", 381.720, 69.0], ["M7", 381.720, 75.0], ["M7", 381.720, 81.0], ["M7", 370.920, 119.0],
  ["M7", 370.920, 125.0], ["M7", 370.920, 131.0], ["M7", 381.720, 119.0], ["M7", 381.720, 125.0],
  ["M7", 381.720, 131.0], ["M7", 370.920, 169.0], ["M7", 370.920, 174.4], ["M7", 381.720, 169.0],
  ["M7", 381.720, 174.4], ["M7", 424.920, 19.0], ["M7", 424.920, 25.0], ["M7", 424.920, 31.0],
  ["M7", 424.920, 69.0], ["M7", 424.920, 75.0], ["M7", 424.920, 81.0], ["M7", 424.920, 119.0],
  ["M7", 424.920, 125.0], ["M7", 424.920, 131.0], ["M7", 424.920, 169.0], ["M7", 424.920, 174.4],
  ["M7", 468.120, 19.0], ["M7", 468.120, 25.0], ["M7", 468.120, 31.0], ["M7", 478.920, 19.0],
  ["M7", 478.920, 25.0], ["M7", 478.920, 31.0], ["M7", 468.120, 69.0], ["M7", 468.120, 75.0],
  ["M7", 468.120, 81.0], ["M7", 478.920, 69.0], ["M7", 478.920, 75.0], ["M7", 478.920, 81.0],
  ["M7", 468.120, 119.0], ["M7", 468.120, 125.0], ["M7", 468.120, 131.0], ["M7", 478.920, 119.0],
  ["M7", 478.920, 125.0], ["M7", 478.920, 131.0], ["M7", 468.120, 169.0], ["M7", 468.120, 174.4],
  ["M7", 478.920, 169.0], ["M7", 478.920, 174.4],
]
sources.VSS = [
  ["M7", 46.280, 1.6], ["M7", 46.280, 6.0], ["M7", 57.080, 1.6], ["M7", 57.080, 6.0],
  ["M7", 46.280, 44.0], ["M7", 46.280, 50.0], ["M7", 46.280, 56.0], ["M7", 57.080, 44.0],
  ["M7", 57.080, 50.0], ["M7", 57.080, 56.0], ["M7", 46.280, 94.0], ["M7", 46.280, 100.0],
  ["M7", 46.280, 106.0], ["M7", 57.080, 94.0], ["M7", 57.080, 100.0], ["M7", 57.080, 106.0],
  ["M7", 46.280, 144.0], ["M7", 46.280, 150.0], ["M7", 46.280, 156.0], ["M7", 57.080, 144.0],
  ["M7", 57.080, 150.0], ["M7", 57.080, 156.0], ["M7", 100.280, 1.6], ["M7", 100.280, 6.0],
  ["M7", 100.280, 44.0], ["M7", 100.280, 50.0], ["M7", 100.280, 56.0], ["M7", 100.280, 94.0],
  ["M7", 100.280, 100.0], ["M7", 100.280, 106.0], ["M7", 100.280, 144.0], ["M7", 100.280, 150.0],
  ["M7", 100.280, 156.0], ["M7", 143.480, 1.6], ["M7", 143.480, 6.0], ["M7", 154.280, 1.6],
  ["M7", 154.280, 6.0], ["M7", 143.480, 44.0], ["M7", 143.480, 50.0], ["M7", 143.480, 56.0],
  ["M7", 154.280, 44.0], ["M7", 154.280, 50.0], ["M7", 154.280, 56.0], ["M7", 143.480, 94.0],
  ["M7", 143.480, 100.0], ["M7", 143.480, 106.0], ["M7", 154.280, 94.0], ["M7", 154.280, 100.0],
  ["M7", 154.280, 106.0], ["M7", 143.480, 144.0], ["M7", 143.480, 150.0], ["M7", 143.480, 156.0],
  ["M7", 154.280, 144.0], ["M7", 154.280, 150.0], ["M7", 154.280, 156.0], ["M7", 197.480, 1.6],
  ["M7", 197.480, 6.0], ["M7", 197.480, 44.0], ["M7", 197.480, 50.0], ["M7", 197.480, 56.0],
  ["M7", 197.480, 94.0], ["M7", 197.480, 100.0], ["M7", 197.480, 106.0], ["M7", 197.480, 144.0],
  ["M7", 197.480, 150.0], ["M7", 197.480, 156.0], ["M7", 251.480, 1.6], ["M7", 251.480, 6.0],
  ["M7", 251.480, 44.0], ["M7", 251.480, 50.0], ["M7", 251.480, 56.0], ["M7", 251.480, 94.0],
  ["M7", 251.480, 100.0], ["M7", 251.480, 106.0], ["M7", 251.480, 144.0], ["M7", 251.480, 150.0],
  ["M7", 251.480, 156.0], ["M7", 294.680, 1.6], ["M7", 294.680, 6.0], ["M7", 305.480, 1.6],
  ["M7", 305.480, 6.0], ["M7", 294.680, 44.0], ["M7", 294.680, 50.0], ["M7", 294.680, 56.0],
  ["M7", 305.480, 44.0], ["M7", 305.480, 50.0], ["M7", 305.480, 56.0], ["M7", 294.680, 94.0],
  ["M7", 294.680, 100.0], ["M7", 294.680, 106.0], ["M7", 305.480, 94.0], ["M7", 305.480, 100.0],
  ["M7", 305.480, 106.0], ["M7", 294.680, 144.0], ["M7", 294.680, 150.0], ["M7", 294.680, 156.0],
  ["M7", 305.480, 144.0], ["M7", 305.480, 150.0], ["M7", 305.480, 156.0], ["M7", 348.680, 1.6],
  ["M7", 348.680, 6.0], ["M7", 348.680, 44.0], ["M7", 348.680, 50.0], ["M7", 348.680, 56.0],
  ["M7", 348.680, 94.0], ["M7", 348.680, 100.0], ["M7", 348.680, 106.0], ["M7", 348.680, 144.0],
  ["M7", 348.680, 150.0], ["M7", 348.680, 156.0], ["M7", 402.680, 1.6], ["M7", 402.680, 6.0],
  ["M7", 402.680, 44.0], ["M7", 402.680, 50.0], ["M7", 402.680, 56.0], ["M7", 402.680, 94.0],
  ["M7", 402.680, 100.0], ["M7", 402.680, 106.0], ["M7", 402.680, 144.0], ["M7", 402.680, 150.0],
  ["M7", 402.680, 156.0], ["M7", 445.880, 1.6], ["M7", 445.880, 6.0], ["M7", 456.680, 1.6],
  ["M7", 456.680, 6.0], ["M7", 445.880, 44.0], ["M7", 445.880, 50.0], ["M7", 445.880, 56.0],
  ["M7", 456.680, 44.0], ["M7", 456.680, 50.0], ["M7", 456.680, 56.0], ["M7", 445.880, 94.0],
  ["M7", 445.880, 100.0], ["M7", 445.880, 106.0], ["M7", 456.680, 94.0], ["M7", 456.680, 100.0],
  ["M7", 456.680, 106.0], ["M7", 445.880, 144.0], ["M7", 445.880, 150.0], ["M7", 445.880, 156.0],
  ["M7", 456.680, 144.0], ["M7", 456.680, 150.0], ["M7", 456.680, 156.0], ["M7", 499.880, 1.6],
  ["M7", 499.880, 6.0], ["M7", 499.880, 44.0], ["M7", 499.880, 50.0], ["M7", 499.880, 56.0],
  ["M7", 499.880, 94.0], ["M7", 499.880, 100.0], ["M7", 499.880, 106.0], ["M7", 499.880, 144.0],
  ["M7", 499.880, 150.0], ["M7", 499.880, 156.0],
]

# OUTLINE OF THE REVISION
[[goal]]
figure = "die_area_um2"
max = 89548.8                      # 508.8 x 176 um

[[goal]]
figure = "die_width_um"
max = 508.8
