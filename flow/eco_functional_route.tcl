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

# Every net keeps its guide, so that the marker passes can route again an untouched net that they rip up.
set stream [open $results/eco_nets.txt]
set patched [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set patched $name 1
}
close $stream

# DETAILED ROUTE
# The router is stepped by hand with workers of ECO_WORKER_SIZE gcells in its three passes over unrouted
# nets. Each first-pass worker holds every wire of its region with a margin of 2 um, and larger workers
# repeat less of that margin: 21 gcells kept the tile at 15 GB, where the default 7 passed 20 GB. The
# marker-only passes that follow use the stock size.
set size $::env(ECO_WORKER_SIZE)
detailed_route -verbose 1 -output_drc $results/eco_route_drc.rpt -output_maze $results/eco_maze.log \
  -single_step_dr
# size, offset, maze iterations, shape cost, marker cost, fixed-shape cost, decay, rip-up mode
# (0 markers only, 3 unrouted nets only), follow guides
set steps [list \
  [list $size 0 3 8 0 8 0.95 3 1] \
  [list $size -2 3 8 8 8 0.95 3 1] \
  [list $size -5 3 8 8 8 0.95 3 1]]
for { set pass 0 } { $pass < $::env(ECO_MARKER_PASSES) } { incr pass } {
  lappend steps [list 7 [expr { -($pass % 7) }] 8 8 32 16 0.95 0 0]
}
foreach step $steps {
  drt::step_dr {*}$step
  puts "eco route: step [list $step] leaves [detailed_route_num_drvs] violations"
  if { [detailed_route_num_drvs] == 0 } {
    break
  }
}
drt::step_end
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
file copy -force $results/6_1_eco_route.odb $results/6_1_fill.odb
