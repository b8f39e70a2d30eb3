# TRIAL, NOT PART OF THE FLOW: INCREMENTAL ROUTING OF A SMALL PATCH ON THE ROUTED TILE
# Nothing sources this file. Buffers on fail-store nets stand in for the functional ECO, and only their
# nets are routed again, on a copy of the routed database:
#   ECO_ODB=<routed .odb> ECO_DIR=<own folder> openroad -no_init -exit -threads 4 flow/eco_incremental_trial.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Entries in each signal wire, to find the nets that the router changed.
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

# ROUTING LAYERS
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M5
set ::env(MAX_ROUTING_LAYER) M7
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

global_route -start_incremental
remove_fillers

# PATCH
# Each domain's store nets nearest the store's centre get a buffer at their driver: the buffer takes
# over every load, so the old net keeps only the driver and the buffer input.
set buffers_per_domain [expr { [info exists ::env(ECO_BUFFERS_PER_DOMAIN)] ? $::env(ECO_BUFFERS_PER_DOMAIN) : 30 }]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set new_insts {}
set touched [dict create]
foreach domain {0 1 2 3} {
  set prefix "g_domain\\\[$domain\\\].u_domain/u_fail_store/"
  set store {}
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      lappend store $inst
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $store {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr { $sum_x / [llength $store] }]
  set centre_y [expr { $sum_y / [llength $store] }]

  set candidates {}
  foreach inst $store {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set terms [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
      if { $terms < 2 || $terms > 8 || [dict exists $touched [$net getName]] } {
        continue
      }
      lassign [$inst getLocation] x y
      lappend candidates [list [expr { abs($x - $centre_x) + abs($y - $centre_y) }] $iterm]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]

  set index 0
  foreach candidate [lrange $candidates 0 [expr { $buffers_per_domain - 1 }]] {
    set driver [lindex $candidate 1]
    set net [$driver getNet]
    set buffer [odb::dbInst_create $block $buffer_master eco_trial_buffer_${domain}_$index]
    set branch [odb::dbNet_create $block eco_trial_net_${domain}_$index]
    foreach iterm [$net getITerms] {
      if { $iterm ne $driver } {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set touched [$net getName] 1
    dict set touched [$branch getName] 1
    incr index
  }
  puts [format "eco trial: domain %d, %d store cells around (%.1f, %.1f) um, %d buffers" $domain \
    [llength $store] [expr { $centre_x / double($micron) }] [expr { $centre_y / double($micron) }] $index]
}
global_connect

# LEGALIZE THE NEW CELLS ONLY
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0.0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set driver_net [[$inst findITerm A] getNet]
  foreach iterm [$driver_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  set moved [expr { max($moved, (abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)) }]
}
puts [format "eco trial: %d new cells, %d cells locked, largest distance to the driver %.2f um" \
  [llength $new_insts] [llength $locked] $moved]

# WIRES OFF THE TOUCHED NETS
# ECO_EXTRA_NETS may name a file of further nets, one a line, such as those that a first try reported
# without an access point (DRT-1231).
if { [info exists ::env(ECO_EXTRA_NETS)] && $::env(ECO_EXTRA_NETS) ne "" } {
  set file [open $::env(ECO_EXTRA_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    if { [$block findNet $name] ne "NULL" } {
      dict set touched $name 1
    }
  }
  close $file
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "eco trial: [dict size $touched] touched nets, $destroyed wires removed, $unrouted signal nets without a wire"

global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion_eco.rpt

# With ECO_CLEAR_GUIDES set, the untouched nets lose their guides. The router otherwise assigns tracks
# for every net and builds a worker on each net in every region.
if { [info exists ::env(ECO_CLEAR_GUIDES)] && $::env(ECO_CLEAR_GUIDES) } {
  set cleared 0
  foreach net [$block getNets] {
    if { ![dict exists $touched [$net getName]] && [llength [$net getGuides]] > 0 } {
      $net clearGuides
      incr cleared
    }
  }
  puts "eco trial: $cleared untouched nets lose their guides"
}

# DETAILED ROUTE
# The layers come from set_routing_layers (M2 to M7); the flags for them are withdrawn (DRT-0509).
# With ECO_WORKER_SIZE set, the router is stepped by hand with workers of that many gcells in place of
# 7. The first pass builds a worker over the whole tile, each holding every wire of its region and a
# margin of 2 um, and larger workers repeat less of that margin.
set route_args [list -verbose 1 -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -output_maze $::env(ECO_DIR)/maze.log]
if { [info exists ::env(ECO_WORKER_SIZE)] && $::env(ECO_WORKER_SIZE) ne "" } {
  set size $::env(ECO_WORKER_SIZE)
  detailed_route {*}$route_args -single_step_dr
  # size, offset, maze iterations, shape cost, marker cost, fixed-shape cost, decay, rip-up mode
  # (0 markers only, 3 unrouted nets only), follow guides
  set steps [list \
    [list $size 0 3 8 0 8 0.95 3 1] \
    [list $size -2 3 8 8 8 0.95 3 1] \
    [list $size -5 3 8 8 8 0.95 3 1]]
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend steps [list 7 $offset 8 8 32 16 0.95 0 0]
  }
  foreach step $steps {
    drt::step_dr {*}$step
    puts "eco trial: step [list $step] leaves [detailed_route_num_drvs] violations"
    if { [detailed_route_num_drvs] == 0 } {
      break
    }
  }
  drt::step_end
} else {
  detailed_route {*}$route_args
}
if { ![design_is_routed] } {
  puts "eco trial: the design has unrouted nets"
}

# Nets whose wire changed, apart from the touched ones.
set counts_after [wire_counts $block]
set changed 0
set lost 0
dict for {name count} $counts_before {
  if { [dict exists $touched $name] } {
    continue
  }
  if { ![dict exists $counts_after $name] } {
    incr lost
  } elseif { [dict get $counts_after $name] != $count } {
    incr changed
  }
}
puts "eco trial: of [dict size $counts_before] wired nets before, $changed untouched nets have another wire\
  and $lost lost theirs"

# FILL AND WRITE
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
write_db $::env(ECO_DIR)/eco_trial.odb
write_def $::env(ECO_DIR)/eco_trial.def
