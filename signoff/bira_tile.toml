include = ["signoff/bira_tile.limits.toml", "signoff/bira_tile_power.toml"]
design = "design.json"
patience = 4

# aclk is clk divided by two outside the tile with aligned rising edges, so the two clocks keep a fixed phase
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/bira_tile/results/asap7/bira_tile/base/1_2_yosys.v"
odb = "build/bira_tile/results/asap7/bira_tile/base/6_final.odb"
gds = "build/bira_tile/results/asap7/bira_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bira_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bira_tile_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# PROBE BENCH
# Binds checkers into the RTL, which the main bench may not do: a mirror of each fail store on the ungated
# clock, stuck bits in spare-row flops and a TEST_CYCLES preset. Its clock gate probe binds to the gate
# cell, so that one also runs on the flattened netlist of the mutant check.
[[extra_bench]]
top = "bira_tile_probe_tb"
files = ["tb/bira_tile_bench_pkg.sv", "rtl/bira_fail_store_reference.sv", "tb/bira_tile_probes.sv", "tb/bira_tile_probe_tb.sv"]
plusargs = ["+test=store_mirror", "+test=spare_rows", "+test=test_cycles"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after synthesis"

# PORTS THE DESIGN LEAVES UNUSED
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
  "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
  "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field reaches above bit 13, so the upper data bits and the strobes of byte lanes 2 and 3 select nothing"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# Resets come from a flop on their own clock outside the tile and get a third of the core period; scan
# ports get a fifth of the core period in func and 2 ns at the 100 MHz shift clock. The router and AXI
# budgets of func also hold in shift.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "aresetn"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "aclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2352]
output_ns = [0.0, 0.2352]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "rtr_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# OUTLINE
# The fixed outline of flow/config.mk, 146.502 x 233.010 um, under the specification's ceiling of 36,430 um2.
[[goal]]
figure = "die_area_um2"
max = 34137

# GENERATED FILES
[[rebuilt]]
committed = "signoff/bira_tile_power.toml"
built = "build/bira_tile/power_sources.toml"
