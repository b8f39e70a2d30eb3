source /opt/signoff/sdc.tcl
source $::env(BIRA_FLOW_DIR)/clock_balance.tcl

# MACRO CLOCKS
# Each SRAM hangs on the output of the nearest leaf buffer of the ungated register tree, a few microns from
# its clock pin, and is clocked with the flops around it. Hung one level higher, on the leaf buffer's input
# net, the wire back to that net's driver put 170 ps and 430 ps of slew on twelve leaves.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if { ![string match "clknet_leaf_*_clk_regs" [$net getName]] } {
    continue
  }
  set driver [::bira_drive_pin $net]
  if { $driver ne "" } {
    lappend leaves [$driver getInst]
  }
}
if { ![llength $leaves] } {
  error "cts_post: no leaf buffer of the register tree"
}
foreach entry $::bira_macro_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "" || $d < $distance } {
      set nearest $leaf
      set distance $d
    }
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $pin connect $leaf_net
  puts [format "cts_post: %s/clk on %s, %.1f um from its leaf buffer" $name [$leaf_net getName] \
    [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
}

# AXI CLOCK ROOT
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::bira_delay_clock_root aclk {HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L} core_clk axi_clk slow 40
::bira_report_latency {core_clk axi_clk} {slow fast}

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the registers' mean clock arrival once the tree is built, so it is read
# again here before timing repair.
set ::clock_tree_built 1
source $::env(BIRA_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
