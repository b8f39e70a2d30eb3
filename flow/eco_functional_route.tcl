# DETAILED ROUTE OF THE FUNCTIONAL ECO, ONE ROUND
# Run by flow/eco_route_rounds.sh. The layout stage left the touched nets without wires and gave them guides
# from the incremental global route; every other net keeps the base tile's signed-off wire. The router routes
# only the nets without a wire.
#
# With ECO_ROUTE_HOLD=1 the nets that keep their wires are held: each becomes a special net whose wire the
# router reads as fixed shapes, so that it neither builds routing objects for it nor moves it, and each gets
# its own wire back after the route. Held nets with M1 or M2 wire across a new cell are routed again instead,
# since the router cannot reach the cell's pins around them. Without it the stock incremental route runs,
# whose first passes cover the whole tile (runs/eco_route_incremental.rst).
#
# Nets taken up in earlier rounds, by DRT-1231 (a pin without an access point inside the worker that routes
# it) or as held nets beside markers that the router could not clear, are listed in ECO_EXTRA_NETS; this
# round takes their wires off too, so that the router routes them with the touched nets. The wrapper reads
# the next such nets from this round's log and from eco_route_marker_nets.txt.
set results $::env(ECO_RESULTS)
read_db $results/6_1_eco_grt.odb
set block [ord::get_db_block]

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M5
set ::env(MAX_ROUTING_LAYER) M7
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

# What each signal wire is: every entry of its encoding (opcodes and data: points, layers, vias, patches),
# to find the nets whose wires the route changed
proc wire_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire ne "NULL" } {
      set entries {}
      set length [$wire length]
      for { set index 0 } { $index < $length } { incr index } {
        lappend entries [$wire getOpcode $index] [$wire getData $index]
      }
      dict set signatures [$net getName] $entries
    }
  }
  return $signatures
}

proc read_names { path } {
  set names [dict create]
  if { [file exists $path] } {
    set stream [open $path]
    foreach line [split [string trim [read $stream]] \n] {
      # Names carry backslashes, so the line is cut at its first space, not read as a list.
      set line [string trim $line]
      if { $line eq "" } {
        continue
      }
      set cut [string first " " $line]
      if { $cut < 0 } {
        dict set names $line ""
      } else {
        dict set names [string range $line 0 [expr { $cut - 1 }]] [string range $line [expr { $cut + 1 }] end]
      }
    }
    close $stream
  }
  return $names
}

set patched [read_names $results/eco_nets.txt]
set extra [read_names $::env(ECO_EXTRA_NETS)]
set round $::env(ECO_ROUTE_ROUND)

# NETS NAMED BY THE ROUTER IN EARLIER ROUNDS
set taken 0
dict for {name origin} $extra {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco route: round $round: net $name named in an earlier round is not in the database"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr taken
  }
  puts "eco route: round $round: $name without its wire ($origin)"
}
puts "eco route: round $round: [dict size $patched] touched nets and [dict size $extra] nets named by DRT-1231\
  route; $taken wires taken off for the latter"
set signatures_before [wire_signatures $block]
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "eco route: round $round: $unrouted signal nets without a wire, [dict size $signatures_before] keep theirs"

# HELD NETS
# With ECO_ROUTE_HOLD=1 every net that keeps its wire becomes a special net for the route, its wire copied
# as special shapes, so that the router takes those wires as fixed and builds no routing objects for them.
# The copies go and the nets become regular again after the route; their own wires are never edited.
source [file dirname [info script]]/eco_hold_nets.tcl

set held {}
if { [info exists ::env(ECO_ROUTE_HOLD)] && $::env(ECO_ROUTE_HOLD) } {
  set held_shapes 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      lassign [hold_net $net] shapes wire guides
      incr held_shapes $shapes
      lappend held [list $net $wire $guides]
    }
  }
  puts "eco route: round $round: [llength $held] nets held as special nets for the route, $held_shapes shapes"

  # A held wire on M1 or M2 across a new cell, or within ECO_CELL_HALO um of it, blocks the cell's pins,
  # which the router cannot reach around a wire it may not move. Such nets are routed again instead.
  set halo [expr { round($::env(ECO_CELL_HALO) * [$block getDbUnitsPerMicron]) }]
  set stream [open $results/eco_cells.txt]
  set cell_boxes {}
  foreach name [split [string trim [read $stream]] \n] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "eco route: new cell $name is not in the database"
    }
    set box [$inst getBBox]
    lappend cell_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
  close $stream
  proc overlaps { a b } {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
  }
  set still_held {}
  set crossing 0
  foreach entry $held {
    set net [lindex $entry 0]
    set terms [$net getTermBBox]
    set reach [list [expr { [$terms xMin] - 5000 }] [expr { [$terms yMin] - 5000 }] [expr { [$terms xMax] + 5000 }] \
      [expr { [$terms yMax] + 5000 }]]
    set near {}
    foreach cell $cell_boxes {
      if { [overlaps $cell $reach] } {
        lappend near $cell
      }
    }
    set hit 0
    if { [llength $near] } {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [[$box getTechLayer] getName] ni {M1 M2} } {
            continue
          }
          set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          foreach cell $near {
            if { [overlaps $shape $cell] } {
              set hit 1
              break
            }
          }
          if { $hit } {
            break
          }
        }
        if { $hit } {
          break
        }
      }
    }
    if { $hit } {
      release_net {*}$entry
      odb::dbWire_destroy [$net getWire]
      incr crossing
    } else {
      lappend still_held $entry
    }
  }
  set held $still_held
  puts "eco route: round $round: $crossing held nets cross a new cell on M1 or M2 and are routed again,\
    [llength $held] stay held"
}

# PIN ACCESS CATALOG
# The base route left its access points in the database, indexed for each instance; the new cells and the
# swapped ones have none. The router computes pin access for every cell again, but with held nets it then
# crashed writing its access points back into that mixed catalog (signal 11 in dbITerm::setAccessPoint,
# once, after a clean route). The catalog is cleared first, so that the router writes a whole one; no
# shape changes.
set max_index -1
set masters [dict create]
foreach inst [$block getInsts] {
  set max_index [expr { max($max_index, [$inst getPinAccessIdx]) }]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for { set index 0 } { $index <= $max_index } { incr index } {
        $mpin clearPinAccess $index
      }
    }
  }
}
set cleared_points 0
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
  incr cleared_points
}
puts "eco route: round $round: pin access catalog cleared (indices 0 to $max_index of [dict size $masters]\
  masters, $cleared_points block access points)"

# DETAILED ROUTE
detailed_route -output_drc $results/eco_route_drc.rpt -output_maze $results/eco_maze.log -verbose 1 \
  -drc_report_iter_step 5
set violations [detailed_route_num_drvs]
set held_names [dict create]
foreach entry $held {
  release_net {*}$entry
  dict set held_names [[lindex $entry 0] getName] 1
}

# Held nets that the router names beside a marker it could not clear; the wrapper routes them again in the
# next round.
set marker_nets [dict create]
if { $violations > 0 && [file exists $results/eco_route_drc.rpt] } {
  set stream [open $results/eco_route_drc.rpt]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if { [dict exists $held_names $name] } {
          dict set marker_nets $name 1
        }
      }
    }
  }
  close $stream
}
set stream [open $results/eco_route_marker_nets.txt w]
foreach name [dict keys $marker_nets] {
  puts $stream $name
}
close $stream
puts "eco route: round $round: $violations violations, [dict size $marker_nets] held nets named beside them\
  (eco_route_marker_nets.txt)"

set signatures_after [wire_signatures $block]
set changed 0
set lost 0
set changed_names {}
dict for {name signature} $signatures_before {
  if { ![dict exists $signatures_after $name] } {
    incr lost
    lappend changed_names $name
  } elseif { [dict get $signatures_after $name] ne $signature } {
    incr changed
    lappend changed_names $name
  }
}
set stream [open $results/eco_route_changed_nets.txt w]
puts $stream [join $changed_names \n]
close $stream
puts "eco route: round $round: $violations violations; of [dict size $signatures_before] nets that kept their wires,\
  $changed have another wire and $lost lost theirs (eco_route_changed_nets.txt)"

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
