kind = "block"
kit = "asap7"
cells = 38000                      # twice the planned 19,000

[limits]
ir_drop_pct = 1.0                  # 1.0 of the 3.0 shared with the top

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"
