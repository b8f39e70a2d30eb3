# Lauenburg-BIRA tile: the specification's targets
kind = "block"
kit = "asap7"
cells = 104000                     # ceiling: twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail, flat tile

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power]
macro_mw.fakeram7_256x34 = 1.5     # each macro taken at 1.5 mW
macro_mw.fakeram7_256x32 = 1.5

# CLOCKS
# The divided AXI clock comes first, so that it binds before the catch-all entries.
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ROUTER PORT
[[timing.port]]
name = "rtr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AXI4-LITE PORT
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# THROUGHPUT AND TEST TIME
[[goal]]
figure = "bench_line_rate"         # FIGURE line_rate, sustained workload
min = 1.0

[[goal]]
figure = "bench_clean_test_cycles" # FIGURE clean_test_cycles, clean tile
max = 3000

# OUTLINE
# Fixed at RTL freeze: the 1.6:1 rectangle that a 50% starting utilization gives the frozen netlist.
[[goal]]
figure = "die_area_um2"
max = 36430
