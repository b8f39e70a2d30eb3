set results $::env(ECO_RESULTS)
read_db $results/6_1_eco_grt.odb
set block [ord::get_db_block]

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M5
set ::env(MAX_ROUTING_LAYER) M7
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

# Entries in each signal wire, to find the nets that the router changed
proc wire_counts { block } {
  set counts [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire ne "NULL" } {
      dict set counts [$net getName] [$wire count]
    }
  }
  return $counts
}
set counts_before [wire_counts $block]

set stream [open $results/eco_nets.txt]
set patched [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set patched $name 1
}
close $stream

# SIGNAL WIRES OFF
# Routing only the touched nets stopped each time on a pin of an untouched net without an access point
# (DRT-1231), at another net in each of six tries. Every signal wire but the clock tree's is therefore
# taken off, and the router rebuilds them along the guides that the base route and the incremental global
# route left. Clock nets keep their wires, so the tree's insertion delays stay those of the base.
set cleared 0
set clock_kept 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  if { [$net getSigType] eq "CLOCK" } {
    incr clock_kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco route: signal wires taken off $cleared nets, $clock_kept clock nets keep theirs"

# DETAILED ROUTE
detailed_route -output_drc $results/eco_route_drc.rpt -output_maze $results/eco_maze.log -verbose 1 \
  -drc_report_iter_step 5
set violations [detailed_route_num_drvs]

set counts_after [wire_counts $block]
set changed 0
set lost 0
dict for {name count} $counts_before {
  if { [dict exists $patched $name] } {
    continue
  }
  if { ![dict exists $counts_after $name] } {
    incr lost
  } elseif { [dict get $counts_after $name] != $count } {
    incr changed
  }
}
puts "eco route: $violations violations; of [dict size $counts_before] wired nets, $changed unpatched nets have\
  another wire and $lost lost theirs"

# FILL AND WRITE
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $results/eco_antennas.log
write_db $results/6_1_eco_route.odb

# Only a clean route becomes the stage's result, so that make never takes a failed one for done.
if { $violations > 0 || ![design_is_routed] } {
  error "eco route: $violations violations left or nets unrouted, see $results/6_1_eco_route.odb"
}
file copy -force $results/6_1_eco_route.odb $results/5_route.odb
