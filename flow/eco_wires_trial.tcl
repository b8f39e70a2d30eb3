# TRIAL, NOT PART OF THE FLOW: A TIMING, SLEW AND CLOCK-SLEW ECO THAT CHANGES WIRES
# Nothing sources this file. It was tried as the finishing stage's POST_DENSITY_FILL_TCL on run route-2
# and is kept for the next attempt; runs/route_full.rst records what happened. Its repairs worked on the
# extracted database (slew, setup, and four slow clock leaves split), but detailed_route on the routed
# database rerouted the whole tile over its own wires (millions of violations) and, with the guides
# taken off the untouched nets, stopped on signal 11. The flow's ECO is flow/eco_route.tcl, which only
# swaps threshold voltages.
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
# The SDC counts port delays from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(BIRA_SDC_FILE)

# Margins, in the Liberty's ps and percent.
set eco_setup_margin 10
set eco_hold_margin 2
set eco_slew_margin 10

set eco_spef $::env(RESULTS_DIR)/6_1_eco.spef
define_process_corner -ext_model_index 0 X

proc ::bira_eco_extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ::bira_eco_report { tag } {
  puts "eco $tag: worst setup and hold slack over both corners, in ps"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Each signal net's terminals, so that nets whose pins change can be found after the repair.
proc ::bira_eco_terms { block } {
  set terms [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set terms [$net getName] [lsort $list]
  }
  return $terms
}

::bira_eco_extract $eco_spef
::bira_eco_report before

# REPAIR
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set terms_before [::bira_eco_terms $block]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK LEAVES
# A few leaves of the gated global-row trees reach registers 40 um away, and the wire, not the buffer, gave
# their clock pins up to 80 ps of slew at SS against the kit's 60 ps at typical (typical reads 4 to 9% lower).
# Each leaf with a clock pin over the target gets a buffer at the centre of its far registers, which
# move to it; the timing repair below then sees the new arrivals.
set clock_slew_target 55e-12
set clock_buffer BUFx12_ASAP7_75t_SL
set micron [$block getDbUnitsPerMicron]
set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if { [$vertex slew rise max] > $clock_slew_target || [$vertex slew fall max] > $clock_slew_target } {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_leaves [$net getName] $net
  }
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set leaf_index 0
dict for {name net} $slow_leaves {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" } {
    error "eco: clock net $name has no driver"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set reach [expr { max($reach, abs($x - $driver_x) + abs($y - $driver_y)) }]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2 } {
      lappend far $iterm
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  set x [expr { round($sum_x / double([llength $far])) }]
  set y [expr { round($sum_y / double([llength $far])) }]
  set buffer [odb::dbInst_create $block $buffer_master eco_clkbuf_$leaf_index]
  set branch [odb::dbNet_create $block eco_clknet_$leaf_index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "eco: clock leaf %s: %d of %d registers within %.1f um moved to a buffer at (%.1f, %.1f)" \
    $name [llength $far] [llength $loads] [expr { $reach / double($micron) }] [expr { $x / double($micron) }] \
    [expr { $y / double($micron) }]]
  incr leaf_index
}
global_connect

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Only new and resized cells move: the others are locked while the rows are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose terminals changed, or that reach a new, resized or moved cell, lose their wires and are
# routed again.
set terms_after [::bira_eco_terms $block]
set reroute [dict create]
dict for {name list} $terms_after {
  if { ![dict exists $terms_before $name] || [dict get $terms_before $name] ne $list } {
    dict set reroute $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $reroute] nets to route again\
  ($destroyed wires removed)"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The router takes every net with guides for one to route. The database keeps the first global route's
# guides on every net, and with them the router routed the whole tile again over its own wires (2.6
# million violations at 60% of the first pass). Only the nets routed again keep theirs.
set kept 0
foreach net [$block getNets] {
  if { ![dict exists $reroute [$net getName]] && [$net getWire] ne "NULL" } {
    $net clearGuides
    incr kept
  }
}
puts "eco: $kept routed nets keep their wires and lose their guides"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# FILL AND CHECK
filler_placement $::env(BIRA_FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

::bira_eco_extract $eco_spef
::bira_eco_report after
report_design_area
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
