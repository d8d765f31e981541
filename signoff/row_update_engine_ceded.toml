include = "signoff/row_update_engine.limits.toml"
design = "design.json"
# The top holds about 150,000 cells with its partitions, so every tool gets four
# times its default time.
patience = 4

[vars]
views = "views"                    # -D views=views_placed reads the partitions' placed views

[files]
synth = "build/row_update_engine/synth.v"          # the base's netlist
odb = "build/row_update_engine_ceded/final.odb"
gds = "build/row_update_engine_ceded/final.gds"

# The revision is the base's final layout less the strip, so its logic and
# clock tree are the base's. Left out, since they change by design:
# - netlist: the edit's repair round resizes and buffers top cells on the
#   routes that it makes anew (logic, which allows only sizes and buffers,
#   still holds);
# - pins and outline: the die ends at x = 508.8 um and the trace pins move onto
#   that edge (scripts/ceded checks every pin and the empty strip);
# - placement: the cells under the new end caps move west, a few that depend
#   on the base's placement (7 on r18's base, run record r20);
# - base_layers: the grid is built again on the new core and the detailed
#   router routes every net again.
# The partitions' layouts are compared with the base's by scripts/ceded.
[frozen]
start = "build/row_update_engine/final.odb"
keep = ["ports", "pin_order", "logic", "clock_tree"]
reason = "the ceded-strip revision is the base's final layout with the strip cut off, its nets routed again and repaired"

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
  ["M7", 21.000, 19.0], ["M7", 21.000, 25.0], ["M7", 21.000, 31.0], ["M7", 25.320, 19.0],
  ["M7", 25.320, 25.0], ["M7", 25.320, 31.0], ["M7", 29.640, 19.0], ["M7", 29.640, 25.0],
  ["M7", 29.640, 31.0], ["M7", 21.000, 69.0], ["M7", 21.000, 75.0], ["M7", 21.000, 81.0],
  ["M7", 25.320, 69.0], ["M7", 25.320, 75.0], ["M7", 25.320, 81.0], ["M7", 29.640, 69.0],
  ["M7", 29.640, 75.0], ["M7", 29.640, 81.0], ["M7", 21.000, 119.0], ["M7", 21.000, 125.0],
  ["M7", 21.000, 131.0], ["M7", 25.320, 119.0], ["M7", 25.320, 125.0], ["M7", 25.320, 131.0],
  ["M7", 29.640, 119.0], ["M7", 29.640, 125.0], ["M7", 29.640, 131.0], ["M7", 21.000, 169.0],
  ["M7", 21.000, 174.4], ["M7", 25.320, 169.0], ["M7", 25.320, 174.4], ["M7", 29.640, 169.0],
  ["M7", 29.640, 174.4], ["M7", 68.520, 19.0], ["M7", 68.520, 25.0], ["M7", 68.520, 31.0],
  ["M7", 72.840, 19.0], ["M7", 72.840, 25.0], ["M7", 72.840, 31.0], ["M7", 77.160, 19.0],
  ["M7", 77.160, 25.0], ["M7", 77.160, 31.0], ["M7", 81.480, 19.0], ["M7", 81.480, 25.0],
  ["M7", 81.480, 31.0], ["M7", 68.520, 69.0], ["M7", 68.520, 75.0], ["M7", 68.520, 81.0],
  ["M7", 72.840, 69.0], ["M7", 72.840, 75.0], ["M7", 72.840, 81.0], ["M7", 77.160, 69.0],
  ["M7", 77.160, 75.0], ["M7", 77.160, 81.0], ["M7", 81.480, 69.0], ["M7", 81.480, 75.0],
  ["M7", 81.480, 81.0], ["M7", 68.520, 119.0], ["M7", 68.520, 125.0], ["M7", 68.520, 131.0],
  ["M7", 72.840, 119.0], ["M7", 72.840, 125.0], ["M7", 72.840, 131.0], ["M7", 77.160, 119.0],
  ["M7", 77.160, 125.0], ["M7", 77.160, 131.0], ["M7", 81.480, 119.0], ["M7", 81.480, 125.0],
  ["M7", 81.480, 131.0], ["M7", 68.520, 169.0], ["M7", 68.520, 174.4], ["M7", 72.840, 169.0],
  ["M7", 72.840, 174.4], ["M7", 77.160, 169.0], ["M7", 77.160, 174.4], ["M7", 81.480, 169.0],
  ["M7", 81.480, 174.4], ["M7", 120.360, 19.0], ["M7", 120.360, 25.0], ["M7", 120.360, 31.0],
  ["M7", 124.680, 19.0], ["M7", 124.680, 25.0], ["M7", 124.680, 31.0], ["M7", 129.000, 19.0],
  ["M7", 129.000, 25.0], ["M7", 129.000, 31.0], ["M7", 120.360, 69.0], ["M7", 120.360, 75.0],
  ["M7", 120.360, 81.0], ["M7", 124.680, 69.0], ["M7", 124.680, 75.0], ["M7", 124.680, 81.0],
  ["M7", 129.000, 69.0], ["M7", 129.000, 75.0], ["M7", 129.000, 81.0], ["M7", 120.360, 119.0],
  ["M7", 120.360, 125.0], ["M7", 120.360, 131.0], ["M7", 124.680, 119.0], ["M7", 124.680, 125.0],
  ["M7", 124.680, 131.0], ["M7", 129.000, 119.0], ["M7", 129.000, 125.0], ["M7", 129.000, 131.0],
  ["M7", 120.360, 169.0], ["M7", 120.360, 174.4], ["M7", 124.680, 169.0], ["M7", 124.680, 174.4],
  ["M7", 129.000, 169.0], ["M7", 129.000, 174.4], ["M7", 167.880, 19.0], ["M7", 167.880, 25.0],
  ["M7", 167.880, 31.0], ["M7", 172.200, 19.0], ["M7", 172.200, 25.0], ["M7", 172.200, 31.0],
  ["M7", 176.520, 19.0], ["M7", 176.520, 25.0], ["M7", 176.520, 31.0], ["M7", 180.840, 19.0],
  ["M7", 180.840, 25.0], ["M7", 180.840, 31.0], ["M7", 167.880, 69.0], ["M7", 167.880, 75.0],
  ["M7", 167.880, 81.0], ["M7", 172.200, 69.0], ["M7", 172.200, 75.0], ["M7", 172.200, 81.0],
  ["M7", 176.520, 69.0], ["M7", 176.520, 75.0], ["M7", 176.520, 81.0], ["M7", 180.840, 69.0],
  ["M7", 180.840, 75.0], ["M7", 180.840, 81.0], ["M7", 167.880, 119.0], ["M7", 167.880, 125.0],
  ["M7", 167.880, 131.0], ["M7", 172.200, 119.0], ["M7", 172.200, 125.0], ["M7", 172.200, 131.0],
  ["M7", 176.520, 119.0], ["M7", 176.520, 125.0], ["M7", 176.520, 131.0], ["M7", 180.840, 119.0],
  ["M7", 180.840, 125.0], ["M7", 180.840, 131.0], ["M7", 167.880, 169.0], ["M7", 167.880, 174.4],
  ["M7", 172.200, 169.0], ["M7", 172.200, 174.4], ["M7", 176.520, 169.0], ["M7", 176.520, 174.4],
  ["M7", 180.840, 169.0], ["M7", 180.840, 174.4], ["M7", 219.720, 19.0], ["M7", 219.720, 25.0],
  ["M7", 219.720, 31.0], ["M7", 224.040, 19.0], ["M7", 224.040, 25.0], ["M7", 224.040, 31.0],
  ["M7", 228.360, 19.0], ["M7", 228.360, 25.0], ["M7", 228.360, 31.0], ["M7", 232.680, 19.0],
  ["M7", 232.680, 25.0], ["M7", 232.680, 31.0], ["M7", 219.720, 69.0], ["M7", 219.720, 75.0],
  ["M7", 219.720, 81.0], ["M7", 224.040, 69.0], ["M7", 224.040, 75.0], ["M7", 224.040, 81.0],
  ["M7", 228.360, 69.0], ["M7", 228.360, 75.0], ["M7", 228.360, 81.0], ["M7", 232.680, 69.0],
  ["M7", 232.680, 75.0], ["M7", 232.680, 81.0], ["M7", 219.720, 119.0], ["M7", 219.720, 125.0],
  ["M7", 219.720, 131.0], ["M7", 224.040, 119.0], ["M7", 224.040, 125.0], ["M7", 224.040, 131.0],
  ["M7", 228.360, 119.0], ["M7", 228.360, 125.0], ["M7", 228.360, 131.0], ["M7", 232.680, 119.0],
  ["M7", 232.680, 125.0], ["M7", 232.680, 131.0], ["M7", 219.720, 169.0], ["M7", 219.720, 174.4],
  ["M7", 224.040, 169.0], ["M7", 224.040, 174.4], ["M7", 228.360, 169.0], ["M7", 228.360, 174.4],
  ["M7", 232.680, 169.0], ["M7", 232.680, 174.4], ["M7", 267.240, 19.0], ["M7", 267.240, 25.0],
  ["M7", 267.240, 31.0], ["M7", 271.560, 19.0], ["M7", 271.560, 25.0], ["M7", 271.560, 31.0],
  ["M7", 275.880, 19.0], ["M7", 275.880, 25.0], ["M7", 275.880, 31.0], ["M7", 280.200, 19.0],
  ["M7", 280.200, 25.0], ["M7", 280.200, 31.0], ["M7", 267.240, 69.0], ["M7", 267.240, 75.0],
  ["M7", 267.240, 81.0], ["M7", 271.560, 69.0], ["M7", 271.560, 75.0], ["M7", 271.560, 81.0],
  ["M7", 275.880, 69.0], ["M7", 275.880, 75.0], ["M7", 275.880, 81.0], ["M7", 280.200, 69.0],
  ["M7", 280.200, 75.0], ["M7", 280.200, 81.0], ["M7", 267.240, 119.0], ["M7", 267.240, 125.0],
  ["M7", 267.240, 131.0], ["M7", 271.560, 119.0], ["M7", 271.560, 125.0], ["M7", 271.560, 131.0],
  ["M7", 275.880, 119.0], ["M7", 275.880, 125.0], ["M7", 275.880, 131.0], ["M7", 280.200, 119.0],
  ["M7", 280.200, 125.0], ["M7", 280.200, 131.0], ["M7", 267.240, 169.0], ["M7", 267.240, 174.4],
  ["M7", 271.560, 169.0], ["M7", 271.560, 174.4], ["M7", 275.880, 169.0], ["M7", 275.880, 174.4],
  ["M7", 280.200, 169.0], ["M7", 280.200, 174.4], ["M7", 319.080, 19.0], ["M7", 319.080, 25.0],
  ["M7", 319.080, 31.0], ["M7", 323.400, 19.0], ["M7", 323.400, 25.0], ["M7", 323.400, 31.0],
  ["M7", 327.720, 19.0], ["M7", 327.720, 25.0], ["M7", 327.720, 31.0], ["M7", 332.040, 19.0],
  ["M7", 332.040, 25.0], ["M7", 332.040, 31.0], ["M7", 319.080, 69.0], ["M7", 319.080, 75.0],
  ["M7", 319.080, 81.0], ["M7", 323.400, 69.0], ["M7", 323.400, 75.0], ["M7", 323.400, 81.0],
  ["M7", 327.720, 69.0], ["M7", 327.720, 75.0], ["M7", 327.720, 81.0], ["M7", 332.040, 69.0],
  ["M7", 332.040, 75.0], ["M7", 332.040, 81.0], ["M7", 319.080, 119.0], ["M7", 319.080, 125.0],
  ["M7", 319.080, 131.0], ["M7", 323.400, 119.0], ["M7", 323.400, 125.0], ["M7", 323.400, 131.0],
  ["M7", 327.720, 119.0], ["M7", 327.720, 125.0], ["M7", 327.720, 131.0], ["M7", 332.040, 119.0],
  ["M7", 332.040, 125.0], ["M7", 332.040, 131.0], ["M7", 319.080, 169.0], ["M7", 319.080, 174.4],
  ["M7", 323.400, 169.0], ["M7", 323.400, 174.4], ["M7", 327.720, 169.0], ["M7", 327.720, 174.4],
  ["M7", 332.040, 169.0], ["M7", 332.040, 174.4], ["M7", 370.920, 19.0], ["M7", 370.920, 25.0],
  ["M7", 370.920, 31.0], ["M7", 375.240, 19.0], ["M7", 375.240, 25.0], ["M7", 375.240, 31.0],
  ["M7", 379.560, 19.0], ["M7", 379.560, 25.0], ["M7", 379.560, 31.0], ["M7", 370.920, 69.0],
  ["M7", 370.920, 75.0], ["M7", 370.920, 81.0], ["M7", 375.240, 69.0], ["M7", 375.240, 75.0],
  ["M7", 375.240, 81.0], ["M7", 379.560, 69.0], ["M7", 379.560, 75.0], ["M7", 379.560, 81.0],
  ["M7", 370.920, 119.0], ["M7", 370.920, 125.0], ["M7", 370.920, 131.0], ["M7", 375.240, 119.0],
  ["M7", 375.240, 125.0], ["M7", 375.240, 131.0], ["M7", 379.560, 119.0], ["M7", 379.560, 125.0],
  ["M7", 379.560, 131.0], ["M7", 370.920, 169.0], ["M7", 370.920, 174.4], ["M7", 375.240, 169.0],
  ["M7", 375.240, 174.4], ["M7", 379.560, 169.0], ["M7", 379.560, 174.4], ["M7", 418.440, 19.0],
  ["M7", 418.440, 25.0], ["M7", 418.440, 31.0], ["M7", 422.760, 19.0], ["M7", 422.760, 25.0],
  ["M7", 422.760, 31.0], ["M7", 427.080, 19.0], ["M7", 427.080, 25.0], ["M7", 427.080, 31.0],
  ["M7", 431.400, 19.0], ["M7", 431.400, 25.0], ["M7", 431.400, 31.0], ["M7", 418.440, 69.0],
  ["M7", 418.440, 75.0], ["M7", 418.440, 81.0], ["M7", 422.760, 69.0], ["M7", 422.760, 75.0],
  ["M7", 422.760, 81.0], ["M7", 427.080, 69.0], ["M7", 427.080, 75.0], ["M7", 427.080, 81.0],
  ["M7", 431.400, 69.0], ["M7", 431.400, 75.0], ["M7", 431.400, 81.0], ["M7", 418.440, 119.0],
  ["M7", 418.440, 125.0], ["M7", 418.440, 131.0], ["M7", 422.760, 119.0], ["M7", 422.760, 125.0],
  ["M7", 422.760, 131.0], ["M7", 427.080, 119.0], ["M7", 427.080, 125.0], ["M7", 427.080, 131.0],
  ["M7", 431.400, 119.0], ["M7", 431.400, 125.0], ["M7", 431.400, 131.0], ["M7", 418.440, 169.0],
  ["M7", 418.440, 174.4], ["M7", 422.760, 169.0], ["M7", 422.760, 174.4], ["M7", 427.080, 169.0],
  ["M7", 427.080, 174.4], ["M7", 431.400, 169.0], ["M7", 431.400, 174.4], ["M7", 470.280, 19.0],
  ["M7", 470.280, 25.0], ["M7", 470.280, 31.0], ["M7", 474.600, 19.0], ["M7", 474.600, 25.0],
  ["M7", 474.600, 31.0], ["M7", 478.920, 19.0], ["M7", 478.920, 25.0], ["M7", 478.920, 31.0],
  ["M7", 470.280, 69.0], ["M7", 470.280, 75.0], ["M7", 470.280, 81.0], ["M7", 474.600, 69.0],
  ["M7", 474.600, 75.0], ["M7", 474.600, 81.0], ["M7", 478.920, 69.0], ["M7", 478.920, 75.0],
  ["M7", 478.920, 81.0], ["M7", 470.280, 119.0], ["M7", 470.280, 125.0], ["M7", 470.280, 131.0],
  ["M7", 474.600, 119.0], ["M7", 474.600, 125.0], ["M7", 474.600, 131.0], ["M7", 478.920, 119.0],
  ["M7", 478.920, 125.0], ["M7", 478.920, 131.0], ["M7", 470.280, 169.0], ["M7", 470.280, 174.4],
  ["M7", 474.600, 169.0], ["M7", 474.600, 174.4], ["M7", 478.920, 169.0], ["M7", 478.920, 174.4],
]
sources.VSS = [
  ["M7", 46.280, 1.6], ["M7", 46.280, 6.0], ["M7", 50.600, 1.6], ["M7", 50.600, 6.0],
  ["M7", 54.920, 1.6], ["M7", 54.920, 6.0], ["M7", 46.280, 44.0], ["M7", 46.280, 50.0],
  ["M7", 46.280, 56.0], ["M7", 50.600, 44.0], ["M7", 50.600, 50.0], ["M7", 50.600, 56.0],
  ["M7", 54.920, 44.0], ["M7", 54.920, 50.0], ["M7", 54.920, 56.0], ["M7", 46.280, 94.0],
  ["M7", 46.280, 100.0], ["M7", 46.280, 106.0], ["M7", 50.600, 94.0], ["M7", 50.600, 100.0],
  ["M7", 50.600, 106.0], ["M7", 54.920, 94.0], ["M7", 54.920, 100.0], ["M7", 54.920, 106.0],
  ["M7", 46.280, 144.0], ["M7", 46.280, 150.0], ["M7", 46.280, 156.0], ["M7", 50.600, 144.0],
  ["M7", 50.600, 150.0], ["M7", 50.600, 156.0], ["M7", 54.920, 144.0], ["M7", 54.920, 150.0],
  ["M7", 54.920, 156.0], ["M7", 93.800, 1.6], ["M7", 93.800, 6.0], ["M7", 98.120, 1.6],
  ["M7", 98.120, 6.0], ["M7", 102.440, 1.6], ["M7", 102.440, 6.0], ["M7", 106.760, 1.6],
  ["M7", 106.760, 6.0], ["M7", 93.800, 44.0], ["M7", 93.800, 50.0], ["M7", 93.800, 56.0],
  ["M7", 98.120, 44.0], ["M7", 98.120, 50.0], ["M7", 98.120, 56.0], ["M7", 102.440, 44.0],
  ["M7", 102.440, 50.0], ["M7", 102.440, 56.0], ["M7", 106.760, 44.0], ["M7", 106.760, 50.0],
  ["M7", 106.760, 56.0], ["M7", 93.800, 94.0], ["M7", 93.800, 100.0], ["M7", 93.800, 106.0],
  ["M7", 98.120, 94.0], ["M7", 98.120, 100.0], ["M7", 98.120, 106.0], ["M7", 102.440, 94.0],
  ["M7", 102.440, 100.0], ["M7", 102.440, 106.0], ["M7", 106.760, 94.0], ["M7", 106.760, 100.0],
  ["M7", 106.760, 106.0], ["M7", 93.800, 144.0], ["M7", 93.800, 150.0], ["M7", 93.800, 156.0],
  ["M7", 98.120, 144.0], ["M7", 98.120, 150.0], ["M7", 98.120, 156.0], ["M7", 102.440, 144.0],
  ["M7", 102.440, 150.0], ["M7", 102.440, 156.0], ["M7", 106.760, 144.0], ["M7", 106.760, 150.0],
  ["M7", 106.760, 156.0], ["M7", 145.640, 1.6], ["M7", 145.640, 6.0], ["M7", 149.960, 1.6],
  ["M7", 149.960, 6.0], ["M7", 154.280, 1.6], ["M7", 154.280, 6.0], ["M7", 145.640, 44.0],
  ["M7", 145.640, 50.0], ["M7", 145.640, 56.0], ["M7", 149.960, 44.0], ["M7", 149.960, 50.0],
  ["M7", 149.960, 56.0], ["M7", 154.280, 44.0], ["M7", 154.280, 50.0], ["M7", 154.280, 56.0],
  ["M7", 145.640, 94.0], ["M7", 145.640, 100.0], ["M7", 145.640, 106.0], ["M7", 149.960, 94.0],
  ["M7", 149.960, 100.0], ["M7", 149.960, 106.0], ["M7", 154.280, 94.0], ["M7", 154.280, 100.0],
  ["M7", 154.280, 106.0], ["M7", 145.640, 144.0], ["M7", 145.640, 150.0], ["M7", 145.640, 156.0],
  ["M7", 149.960, 144.0], ["M7", 149.960, 150.0], ["M7", 149.960, 156.0], ["M7", 154.280, 144.0],
  ["M7", 154.280, 150.0], ["M7", 154.280, 156.0], ["M7", 193.160, 1.6], ["M7", 193.160, 6.0],
  ["M7", 197.480, 1.6], ["M7", 197.480, 6.0], ["M7", 201.800, 1.6], ["M7", 201.800, 6.0],
  ["M7", 206.120, 1.6], ["M7", 206.120, 6.0], ["M7", 193.160, 44.0], ["M7", 193.160, 50.0],
  ["M7", 193.160, 56.0], ["M7", 197.480, 44.0], ["M7", 197.480, 50.0], ["M7", 197.480, 56.0],
  ["M7", 201.800, 44.0], ["M7", 201.800, 50.0], ["M7", 201.800, 56.0], ["M7", 206.120, 44.0],
  ["M7", 206.120, 50.0], ["M7", 206.120, 56.0], ["M7", 193.160, 94.0], ["M7", 193.160, 100.0],
  ["M7", 193.160, 106.0], ["M7", 197.480, 94.0], ["M7", 197.480, 100.0], ["M7", 197.480, 106.0],
  ["M7", 201.800, 94.0], ["M7", 201.800, 100.0], ["M7", 201.800, 106.0], ["M7", 206.120, 94.0],
  ["M7", 206.120, 100.0], ["M7", 206.120, 106.0], ["M7", 193.160, 144.0], ["M7", 193.160, 150.0],
  ["M7", 193.160, 156.0], ["M7", 197.480, 144.0], ["M7", 197.480, 150.0], ["M7", 197.480, 156.0],
  ["M7", 201.800, 144.0], ["M7", 201.800, 150.0], ["M7", 201.800, 156.0], ["M7", 206.120, 144.0],
  ["M7", 206.120, 150.0], ["M7", 206.120, 156.0], ["M7", 245.000, 1.6], ["M7", 245.000, 6.0],
  ["M7", 249.320, 1.6], ["M7", 249.320, 6.0], ["M7", 253.640, 1.6], ["M7", 253.640, 6.0],
  ["M7", 257.960, 1.6], ["M7", 257.960, 6.0], ["M7", 245.000, 44.0], ["M7", 245.000, 50.0],
  ["M7", 245.000, 56.0], ["M7", 249.320, 44.0], ["M7", 249.320, 50.0], ["M7", 249.320, 56.0],
  ["M7", 253.640, 44.0], ["M7", 253.640, 50.0], ["M7", 253.640, 56.0], ["M7", 257.960, 44.0],
  ["M7", 257.960, 50.0], ["M7", 257.960, 56.0], ["M7", 245.000, 94.0], ["M7", 245.000, 100.0],
  ["M7", 245.000, 106.0], ["M7", 249.320, 94.0], ["M7", 249.320, 100.0], ["M7", 249.320, 106.0],
  ["M7", 253.640, 94.0], ["M7", 253.640, 100.0], ["M7", 253.640, 106.0], ["M7", 257.960, 94.0],
  ["M7", 257.960, 100.0], ["M7", 257.960, 106.0], ["M7", 245.000, 144.0], ["M7", 245.000, 150.0],
  ["M7", 245.000, 156.0], ["M7", 249.320, 144.0], ["M7", 249.320, 150.0], ["M7", 249.320, 156.0],
  ["M7", 253.640, 144.0], ["M7", 253.640, 150.0], ["M7", 253.640, 156.0], ["M7", 257.960, 144.0],
  ["M7", 257.960, 150.0], ["M7", 257.960, 156.0], ["M7", 292.520, 1.6], ["M7", 292.520, 6.0],
  ["M7", 296.840, 1.6], ["M7", 296.840, 6.0], ["M7", 301.160, 1.6], ["M7", 301.160, 6.0],
  ["M7", 305.480, 1.6], ["M7", 305.480, 6.0], ["M7", 292.520, 44.0], ["M7", 292.520, 50.0],
  ["M7", 292.520, 56.0], ["M7", 296.840, 44.0], ["M7", 296.840, 50.0], ["M7", 296.840, 56.0],
  ["M7", 301.160, 44.0], ["M7", 301.160, 50.0], ["M7", 301.160, 56.0], ["M7", 305.480, 44.0],
  ["M7", 305.480, 50.0], ["M7", 305.480, 56.0], ["M7", 292.520, 94.0], ["M7", 292.520, 100.0],
  ["M7", 292.520, 106.0], ["M7", 296.840, 94.0], ["M7", 296.840, 100.0], ["M7", 296.840, 106.0],
  ["M7", 301.160, 94.0], ["M7", 301.160, 100.0], ["M7", 301.160, 106.0], ["M7", 305.480, 94.0],
  ["M7", 305.480, 100.0], ["M7", 305.480, 106.0], ["M7", 292.520, 144.0], ["M7", 292.520, 150.0],
  ["M7", 292.520, 156.0], ["M7", 296.840, 144.0], ["M7", 296.840, 150.0], ["M7", 296.840, 156.0],
  ["M7", 301.160, 144.0], ["M7", 301.160, 150.0], ["M7", 301.160, 156.0], ["M7", 305.480, 144.0],
  ["M7", 305.480, 150.0], ["M7", 305.480, 156.0], ["M7", 344.360, 1.6], ["M7", 344.360, 6.0],
  ["M7", 348.680, 1.6], ["M7", 348.680, 6.0], ["M7", 353.000, 1.6], ["M7", 353.000, 6.0],
  ["M7", 357.320, 1.6], ["M7", 357.320, 6.0], ["M7", 344.360, 44.0], ["M7", 344.360, 50.0],
  ["M7", 344.360, 56.0], ["M7", 348.680, 44.0], ["M7", 348.680, 50.0], ["M7", 348.680, 56.0],
  ["M7", 353.000, 44.0], ["M7", 353.000, 50.0], ["M7", 353.000, 56.0], ["M7", 357.320, 44.0],
  ["M7", 357.320, 50.0], ["M7", 357.320, 56.0], ["M7", 344.360, 94.0], ["M7", 344.360, 100.0],
  ["M7", 344.360, 106.0], ["M7", 348.680, 94.0], ["M7", 348.680, 100.0], ["M7", 348.680, 106.0],
  ["M7", 353.000, 94.0], ["M7", 353.000, 100.0], ["M7", 353.000, 106.0], ["M7", 357.320, 94.0],
  ["M7", 357.320, 100.0], ["M7", 357.320, 106.0], ["M7", 344.360, 144.0], ["M7", 344.360, 150.0],
  ["M7", 344.360, 156.0], ["M7", 348.680, 144.0], ["M7", 348.680, 150.0], ["M7", 348.680, 156.0],
  ["M7", 353.000, 144.0], ["M7", 353.000, 150.0], ["M7", 353.000, 156.0], ["M7", 357.320, 144.0],
  ["M7", 357.320, 150.0], ["M7", 357.320, 156.0], ["M7", 396.200, 1.6], ["M7", 396.200, 6.0],
  ["M7", 400.520, 1.6], ["M7", 400.520, 6.0], ["M7", 404.840, 1.6], ["M7", 404.840, 6.0],
  ["M7", 396.200, 44.0], ["M7", 396.200, 50.0], ["M7", 396.200, 56.0], ["M7", 400.520, 44.0],
  ["M7", 400.520, 50.0], ["M7", 400.520, 56.0], ["M7", 404.840, 44.0], ["M7", 404.840, 50.0],
  ["M7", 404.840, 56.0], ["M7", 396.200, 94.0], ["M7", 396.200, 100.0], ["M7", 396.200, 106.0],
  ["M7", 400.520, 94.0], ["M7", 400.520, 100.0], ["M7", 400.520, 106.0], ["M7", 404.840, 94.0],
  ["M7", 404.840, 100.0], ["M7", 404.840, 106.0], ["M7", 396.200, 144.0], ["M7", 396.200, 150.0],
  ["M7", 396.200, 156.0], ["M7", 400.520, 144.0], ["M7", 400.520, 150.0], ["M7", 400.520, 156.0],
  ["M7", 404.840, 144.0], ["M7", 404.840, 150.0], ["M7", 404.840, 156.0], ["M7", 443.720, 1.6],
  ["M7", 443.720, 6.0], ["M7", 448.040, 1.6], ["M7", 448.040, 6.0], ["M7", 452.360, 1.6],
  ["M7", 452.360, 6.0], ["M7", 456.680, 1.6], ["M7", 456.680, 6.0], ["M7", 443.720, 44.0],
  ["M7", 443.720, 50.0], ["M7", 443.720, 56.0], ["M7", 448.040, 44.0], ["M7", 448.040, 50.0],
  ["M7", 448.040, 56.0], ["M7", 452.360, 44.0], ["M7", 452.360, 50.0], ["M7", 452.360, 56.0],
  ["M7", 456.680, 44.0], ["M7", 456.680, 50.0], ["M7", 456.680, 56.0], ["M7", 443.720, 94.0],
  ["M7", 443.720, 100.0], ["M7", 443.720, 106.0], ["M7", 448.040, 94.0], ["M7", 448.040, 100.0],
  ["M7", 448.040, 106.0], ["M7", 452.360, 94.0], ["M7", 452.360, 100.0], ["M7", 452.360, 106.0],
  ["M7", 456.680, 94.0], ["M7", 456.680, 100.0], ["M7", 456.680, 106.0], ["M7", 443.720, 144.0],
  ["M7", 443.720, 150.0], ["M7", 443.720, 156.0], ["M7", 448.040, 144.0], ["M7", 448.040, 150.0],
  ["M7", 448.040, 156.0], ["M7", 452.360, 144.0], ["M7", 452.360, 150.0], ["M7", 452.360, 156.0],
  ["M7", 456.680, 144.0], ["M7", 456.680, 150.0], ["M7", 456.680, 156.0], ["M7", 495.560, 1.6],
  ["M7", 495.560, 6.0], ["M7", 499.880, 1.6], ["M7", 499.880, 6.0], ["M7", 504.200, 1.6],
  ["M7", 504.200, 6.0], ["M7", 495.560, 44.0], ["M7", 495.560, 50.0], ["M7", 495.560, 56.0],
  ["M7", 499.880, 44.0], ["M7", 499.880, 50.0], ["M7", 499.880, 56.0], ["M7", 504.200, 44.0],
  ["M7", 504.200, 50.0], ["M7", 504.200, 56.0], ["M7", 495.560, 94.0], ["M7", 495.560, 100.0],
  ["M7", 495.560, 106.0], ["M7", 499.880, 94.0], ["M7", 499.880, 100.0], ["M7", 499.880, 106.0],
  ["M7", 504.200, 94.0], ["M7", 504.200, 100.0], ["M7", 504.200, 106.0], ["M7", 495.560, 144.0],
  ["M7", 495.560, 150.0], ["M7", 495.560, 156.0], ["M7", 499.880, 144.0], ["M7", 499.880, 150.0],
  ["M7", 499.880, 156.0], ["M7", 504.200, 144.0], ["M7", 504.200, 150.0], ["M7", 504.200, 156.0],
]

# OUTLINE OF THE REVISION
[[goal]]
figure = "die_area_um2"
max = 89548.8                      # 508.8 x 176 um

[[goal]]
figure = "die_width_um"
max = 508.8
