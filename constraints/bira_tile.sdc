# MODE
switch -- $mode {
  func {
    set core_period 1176.0
    set axi_period 2352.0
    set scan_enable_free 0
  }
  shift {
    set core_period 10000.0
    set axi_period 10000.0
    set scan_enable_free 1
  }
  flow {
    set core_period 1176.0
    set axi_period 2352.0
    set scan_enable_free 1
  }
  default {
    error "bira_tile.sdc: unknown mode $mode"
  }
}

# CLOCKS
# aclk is clk divided by two outside the tile with rising edges aligned. Both clocks start at 0, so every
# path between them is timed as synchronous.
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM Liberty has a typical view only, so its delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# SCAN ENABLE
if {!$scan_enable_free} {
  # Functional mode holds the scan enable low, so the capture paths, the macro enables and the clock gates'
  # test inputs are timed as in operation.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT GROUPS
set router_inputs [get_ports {rtr_req_valid rtr_req_write rtr_req_addr[*] rtr_wdata[*]}]
set router_outputs [get_ports {rtr_req_ready rtr_rsp_valid rtr_rdata[*]}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
  axi_rresp[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set axi_scan_input [get_ports {scan_in[15]}]
set axi_scan_output [get_ports {scan_out[15]}]

# DRIVERS AND LOADS
# The timing views are written with port_drivers set to 0, because write_timing_model counts the clock
# port's driving cell into every arc of the model.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk aclk rst_n aresetn scan_en scan_in[*]}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $router_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $axi_inputs
}
set_load 4 $router_outputs
set_load 8 $axi_outputs
set_load 8 [get_ports {scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Router port
set_input_delay {*}$core_outside -max 470 $router_inputs
set_input_delay {*}$core_outside -min 0 $router_inputs
set_output_delay {*}$core_outside -max 470 $router_outputs
set_output_delay {*}$core_outside -min 0 $router_outputs

# AXI4-Lite port
set_input_delay {*}$axi_outside -max 1100 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1100 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# Each reset leaves a flop on its own clock outside the tile and is given a third of the core period. The
# core samples aresetn at the clk edge in the middle of the aclk cycle, which leaves it 776 ps.
set_input_delay {*}$core_outside -max 400 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 400 [get_ports aresetn]
set_input_delay {*}$axi_outside -min 0 [get_ports aresetn]

# Scan
# A fifth of the core period in every mode, so that the flow repairs the shift paths at the functional clock.
set scan_budget [expr {0.2 * $core_period}]
if {$scan_enable_free} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max $scan_budget $axi_scan_input
set_input_delay {*}$axi_outside -min 0 $axi_scan_input
set_output_delay {*}$axi_outside -max $scan_budget $axi_scan_output
set_output_delay {*}$axi_outside -min 0 $axi_scan_output
