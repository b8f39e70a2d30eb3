package require json

set patch_file $::env(ECO_PATCH)
set results $::env(ECO_RESULTS)
set stream [open $patch_file]
set patch [::json::json2dict [read $stream]]
close $stream

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# START STATE
# Places of every cell before the edits, to count the cells that the legalizer moves.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# ROUTING LAYERS
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M5
set ::env(MAX_ROUTING_LAYER) M7
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

remove_fillers
global_route -start_incremental

# NAMES
# The database escapes the brackets of hierarchical names; the netlist writes them plain.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name { text } {
  return [string map {\\ "" " " "" 1'bx 1'b0 1'bX 1'b0 1'h0 1'b0 1'h1 1'b1 1'hx 1'b0} [string trim $text]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc loads_of { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc pin_place { iterm } {
  return [[$iterm getInst] getLocation]
}

# BASE NETLIST
# Cell pins of each patched module (fail stores, AXI slave) by net, from the synthesized netlist that the patch
# was computed on. They find the routed net of a module port, or of a net that the flow renamed.
set stream [open [dict get $patch base_netlist]]
set netlist_lines [split [read $stream] \n]
close $stream
set modules {}
dict for {store entry} [dict get $patch stores] {
  lappend modules [dict get $entry module]
}
set store_pins [dict create]
set prefix_module [dict create]
set store_cells [dict create]
set store_cell_pins [dict create]
set module ""
foreach line $netlist_lines {
  if { [regexp {^module\s+\\?(\S+)\s*\(} $line -> name] && $name in $modules } {
    set module $name
    set module_pins [dict create]
    set module_cells [dict create]
    set module_cell_pins [dict create]
    set cell ""
  } elseif { $module eq "" } {
    continue
  } elseif { [string match endmodule* $line] } {
    dict set store_pins $module $module_pins
    dict set store_cells $module $module_cells
    dict set store_cell_pins $module $module_cell_pins
    set module ""
  } elseif { [regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name] } {
    set cell [string trimleft $name \\]
    dict set module_cells $cell $master
  } elseif { $cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin text] } {
    dict lappend module_pins [plain_name $text] [list $cell $pin]
    dict lappend module_cell_pins $cell $pin [plain_name $text]
  }
}
unset netlist_lines

# Database prefix of a module path, in which each dot is either a level of the hierarchy or part of a
# generate scope's name
proc store_prefix { block path cells } {
  set parts [split $path .]
  set count [expr { [llength $parts] - 1 }]
  for { set mask 0 } { $mask < (1 << $count) } { incr mask } {
    set prefix [lindex $parts 0]
    for { set index 0 } { $index < $count } { incr index } {
      append prefix [expr { $mask >> $index & 1 ? "/" : "." }] [lindex $parts [expr { $index + 1 }]]
    }
    set prefix "[db_name $prefix]/"
    foreach cell [dict keys $cells] {
      if { [$block findInst "$prefix[db_name $cell]"] ne "NULL" } {
        return $prefix
      }
    }
  }
  error "eco: no cell of $path in the database"
}

# Routed nets that carry a base net, each with the place of the pin that ties it to that net. The net of
# the same name comes first; every pin that the netlist puts on the net adds the net it sits on now, which
# is the same signal or a buffered copy of it.
proc base_candidates { block prefix pins key skip {depth 0} } {
  global store_cells store_cell_pins prefix_module
  set candidates {}
  set net [$block findNet "$prefix[db_name $key]"]
  if { $net ne "NULL" } {
    set driver [driver_of $net]
    set iterms [expr { $driver ne "" ? [list $driver] : [$net getITerms] }]
    if { [llength $iterms] } {
      lappend candidates [list $net [pin_place [lindex $iterms 0]]]
    }
  }
  # A net that the patch reads keeps its driver, so where every other pin on it is skipped, the inputs of
  # the cells that the patch removes still find it, such as a store input read only by removed cells.
  foreach pass {kept removed} {
    if { ![dict exists $pins $key] || ($pass eq "removed" && [llength $candidates]) } {
      break
    }
    foreach anchor [dict get $pins $key] {
      lassign $anchor cell pin
      set skipped [expr { [dict exists $skip "$cell $pin"] || [dict exists $skip $cell] }]
      if { $skipped != ($pass eq "removed") } {
        continue
      }
      set inst [$block findInst "$prefix[db_name $cell]"]
      if { $inst eq "NULL" } {
        # A synthesis buffer that the floorplan removed passes the net on to its loads.
        set module [dict get $prefix_module $prefix]
        if { $depth < 8 && [regexp {^BUF} [dict get $store_cells $module $cell]] && $pin eq "A" } {
          set output [dict get $store_cell_pins $module $cell Y]
          lappend candidates {*}[base_candidates $block $prefix $pins $output $skip [expr { $depth + 1 }]]
        }
        continue
      }
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || ($skipped && ![$iterm isInputSignal]) } {
        continue
      }
      lappend candidates [list [$iterm getNet] [$inst getLocation]]
    }
  }
  return $candidates
}

# Cell and pin that drive a net in the base netlist
proc base_driver { pins masters key } {
  global db
  if { [dict exists $pins $key] } {
    foreach anchor [dict get $pins $key] {
      lassign $anchor cell pin
      if { [[[$db findMaster [dict get $masters $cell]] findMTerm $pin] getIoType] eq "OUTPUT" } {
        return $anchor
      }
    }
  }
  return ""
}

proc nearest_candidate { candidates place } {
  set best ""
  foreach candidate $candidates {
    set d [distance [lindex $candidate 1] $place]
    if { $best eq "" || $d < [lindex $best 0] } {
      set best [list $d {*}$candidate]
    }
  }
  return [lrange $best 1 end]
}

# PATCH CELLS
# New flops become the scan flop of the same drive and flavour, as in the scan swap of the floorplan.
set new_insts {}
set new_flops {}
set restored_count 0
set removed_count 0
set swept_count 0
set swept_new_count 0
set touched [dict create]
set stores [dict create]

proc new_cell { name master_name } {
  global block db new_insts new_flops
  set scan 0
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> drive flavour] } {
    set master_name "SDFHx${drive}_ASAP7_75t_$flavour"
    set scan 1
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no master $master_name for $name"
  } elseif { [$master isSequential] && !$scan } {
    error "eco: $master_name at $name is sequential and has no scan twin"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    error "eco: cannot create $name"
  }
  lappend new_insts $inst
  if { $scan } {
    lappend new_flops $inst
  }
  return [list $inst $scan]
}

proc new_net { name } {
  global block
  set net [$block findNet $name]
  return [expr { $net eq "NULL" ? [odb::dbNet_create $block $name] : $net }]
}

dict for {store entry} [dict get $patch stores] {
  set module [dict get $entry module]
  set prefix [store_prefix $block $store [dict get $store_cells $module]]
  dict set prefix_module $prefix $module
  set pins [dict get $store_pins $module]

  # Pins that the patch moves or removes no longer show where a base net runs.
  set skip [dict create]
  foreach removed [dict get $entry removed_cells] {
    dict set skip [dict get $removed name] 1
  }
  foreach moved [dict get $entry reconnected_pins] {
    dict set skip "[dict get $moved cell] [dict get $moved pin]" 1
  }

  set cells {}
  foreach cell [dict get $entry new_cells] {
    set pin_keys [dict create]
    dict for {pin text} [dict get $cell pins] {
      dict set pin_keys $pin [plain_name $text]
    }
    lassign [new_cell "$prefix[db_name [dict get $cell name]]" [dict get $cell master]] inst scan
    lappend cells [list $inst $pin_keys $scan]
  }
  set nets [dict create]
  foreach name [dict get $entry new_nets] {
    dict set nets $name [new_net "$prefix[db_name $name]"]
  }

  # BASE LOGIC THAT THE LAYOUT LACKS
  # The floorplan removes logic that feeds only unread ports, such as the store's must-repair column
  # counts, which the base tile leaves open. Where the patch reads such a net, its cone is copied from
  # the base netlist under its own names; its buffers are left out.
  set alias [dict create]
  set references [lmap moved [dict get $entry reconnected_pins] { plain_name [dict get $moved to] }]
  foreach cell $cells {
    dict for {pin key} [lindex $cell 1] {
      if { $pin ne "CLK" } {
        lappend references $key
      }
    }
  }
  set masters [dict get $store_cells $module]
  set cell_pins [dict get $store_cell_pins $module]
  while { [llength $references] } {
    set key [lindex $references 0]
    set references [lrange $references 1 end]
    if { [dict exists $nets $key] || [dict exists $alias $key] || [regexp {^1'b} $key]
         || [llength [base_candidates $block $prefix $pins $key $skip]] } {
      continue
    }
    set driver [lindex [base_driver $pins $masters $key] 0]
    if { $driver eq "" } {
      error "eco: base net $key of $store is neither in the database nor driven in the base netlist"
    }
    set pin_keys [dict get $cell_pins $driver]
    if { [regexp {^BUF} [dict get $masters $driver]] } {
      dict set alias $key [dict get $pin_keys A]
      lappend references [dict get $pin_keys A]
      continue
    }
    lassign [new_cell "$prefix[db_name $driver]" [dict get $masters $driver]] inst scan
    lappend cells [list $inst $pin_keys $scan]
    incr restored_count
    dict for {pin pin_key} $pin_keys {
      if { [[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT" } {
        dict set nets $pin_key [new_net "$prefix[db_name $pin_key]"]
      } elseif { $pin ne "CLK" } {
        lappend references $pin_key
      }
    }
    puts "eco: [$inst getName] ([dict get $masters $driver]) is copied from the base netlist"
  }

  # Patch references through the buffers left out
  foreach index [lsearch -all $cells *] {
    lassign [lindex $cells $index] inst pin_keys scan
    dict for {pin key} $pin_keys {
      while { [dict exists $alias $key] } {
        set key [dict get $alias $key]
      }
      dict set pin_keys $pin $key
    }
    lset cells $index [list $inst $pin_keys $scan]
  }

  # MOVED PINS
  # A rectification point gives every load of a base net to a new net. Where the layout still has the
  # net's driver, the loads of its output net, buffers of the flow included, go over whole, so that the
  # flow's buffering stays. The remaining moves go pin by pin, and a move onto a buffer that the flow
  # removed goes on to that buffer's loads.
  set merges {}
  set merged [dict create]
  foreach point [dict get $entry rectification_points] {
    set key [plain_name [dict get $point base_net]]
    set target [plain_name [dict get $point new_net]]
    lassign [base_driver $pins $masters $key] cell pin
    if { ![dict exists $nets $target] || $cell eq "" } {
      continue
    }
    set inst [$block findInst "$prefix[db_name $cell]"]
    if { $inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL" } {
      continue
    }
    set root [[$inst findITerm $pin] getNet]
    if { [llength [$root getBTerms]] } {
      error "eco: rectified net $key of $store reaches a port"
    }
    lappend merges [list $root $target]
    dict set merged "$key $target" 1
  }
  set moves {}
  set pending {}
  foreach moved [dict get $entry reconnected_pins] {
    set key [plain_name [dict get $moved to]]
    while { [dict exists $alias $key] } {
      set key [dict get $alias $key]
    }
    if { ![dict exists $merged "[plain_name [dict get $moved from]] $key"] } {
      lappend pending [list [dict get $moved cell] [dict get $moved pin] $key]
    }
  }
  while { [llength $pending] } {
    lassign [lindex $pending 0] cell pin key
    set pending [lrange $pending 1 end]
    set inst [$block findInst "$prefix[db_name $cell]"]
    if { $inst ne "NULL" } {
      lappend moves [list $inst $pin $key]
    } elseif { [regexp {^BUF} [dict get $masters $cell]] } {
      foreach anchor [dict get $pins [dict get $cell_pins $cell Y]] {
        if { [lindex $anchor 0] ne $cell } {
          lappend pending [list {*}$anchor $key]
        }
      }
    } else {
      puts "eco: $cell of $store, whose pin $pin the patch moves, is not in the layout"
    }
  }

  # Constants come from one tie cell of each kind in the store, whose net counts as a new net.
  set references [lmap move $moves { lindex $move 2 }]
  foreach cell $cells {
    lappend references {*}[dict values [lindex $cell 1]]
  }
  foreach key $references {
    if { [regexp {^1'b([01])$} $key -> value] && ![dict exists $nets $key] } {
      set output [expr { $value ? "H" : "L" }]
      lassign [new_cell "${prefix}eco_tie_$value" "TIE[expr { $value ? "HI" : "LO" }]x1_ASAP7_75t_L"] tie
      dict set nets $key [new_net "${prefix}eco_tie_$value"]
      [$tie findITerm $output] connect [dict get $nets $key]
      lappend cells [list $tie [dict create $output $key] 0]
    }
  }
  dict set stores $store [dict create prefix $prefix pins $pins skip $skip cells $cells nets $nets moves $moves \
    merges $merges entry $entry]
}
global_connect

# PLACEMENT TARGETS
# Each new cell goes to the mean of what it connects to: for a base net the nearest pin on it, for a new
# net the other new cells and the base pins moved onto it. A few rounds let chains of new cells settle
# between their ends. Cells with no base pin anywhere start at the store's clock gate; in the AXI slave,
# which has no new flops, at the mean of the base pins that the patch reads.
dict for {store data} $stores {
  dict with data {
    if { [string match "*/u_fail_store/" $prefix] } {
      set gate [$block findInst "[regsub {u_fail_store/$} $prefix {}]u_store_gate/u_gate"]
      if { $gate eq "NULL" } {
        error "eco: no store clock gate beside $prefix"
      }
      set start [$gate getLocation]
    } else {
      set start ""
    }
    set candidates [dict create]
    set net_pins [dict create]
    foreach cell $cells {
      lassign $cell inst cell_pins
      dict set place $inst $start
      dict for {pin key} $cell_pins {
        if { [dict exists $nets $key] } {
          dict lappend net_pins $key $inst
        } elseif { ![dict exists $candidates $key] && $pin ne "CLK" } {
          dict set candidates $key [base_candidates $block $prefix $pins $key $skip]
        }
      }
    }
    set moved_places [dict create]
    foreach merge $merges {
      lassign $merge root key
      foreach iterm [$root getITerms] {
        if { ![$iterm isOutputSignal] } {
          dict lappend moved_places $key [pin_place $iterm]
        }
      }
    }
    foreach move $moves {
      lassign $move inst pin key
      if { [dict exists $nets $key] } {
        dict lappend moved_places $key [$inst getLocation]
      } elseif { ![dict exists $candidates $key] } {
        dict set candidates $key [base_candidates $block $prefix $pins $key $skip]
      }
    }
    dict for {key found} $candidates {
      if { ![llength $found] } {
        error "eco: base net $key of $store is not in the database"
      }
    }
    if { $start eq "" } {
      set points [lmap found [dict values $candidates] { lindex $found 0 1 }]
      if { ![llength $points] } {
        error "eco: the patch of $store reads no base net to start its cells at"
      }
      set start [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
        [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]
      foreach cell $cells {
        dict set place [lindex $cell 0] $start
      }
    }

    for { set round 0 } { $round < 12 } { incr round } {
      set next [dict create]
      foreach cell $cells {
        lassign $cell inst cell_pins
        set points {}
        dict for {pin key} $cell_pins {
          if { $pin eq "CLK" } {
            continue
          } elseif { [dict exists $candidates $key] } {
            lappend points [lindex [nearest_candidate [dict get $candidates $key] [dict get $place $inst]] 1]
          } elseif { [dict exists $nets $key] } {
            foreach other [dict get $net_pins $key] {
              if { $other ne $inst } {
                lappend points [dict get $place $other]
              }
            }
            if { [dict exists $moved_places $key] } {
              lappend points {*}[dict get $moved_places $key]
            }
          }
        }
        if { [llength $points] } {
          set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
          set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
          dict set next $inst [list $x $y]
        } else {
          dict set next $inst [dict get $place $inst]
        }
      }
      set place $next
    }
    foreach cell $cells {
      set inst [lindex $cell 0]
      $inst setLocation {*}[dict get $place $inst]
      $inst setPlacementStatus PLACED
      dict set targets $inst [dict get $place $inst]
    }
    dict set stores $store candidates $candidates
  }
}

# LEGALIZE THE NEW CELLS ONLY
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CONNECTIONS
# Base nets are taken at the pin nearest the legalized cell. The patch's clock pin is the store's gated
# clock, which is left to the clock step below.
proc touch { net } {
  global touched
  if { $net ne "NULL" && $net ne "" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
    dict set touched [$net getName] 1
  }
}

dict for {store data} $stores {
  dict with data {
    foreach cell $cells {
      lassign $cell inst cell_pins
      dict for {pin key} $cell_pins {
        if { $pin eq "CLK" } {
          continue
        }
        set iterm [$inst findITerm $pin]
        if { $iterm eq "NULL" } {
          error "eco: [[$inst getMaster] getName] has no pin $pin"
        }
        if { [dict exists $nets $key] } {
          set net [dict get $nets $key]
        } else {
          set net [lindex [nearest_candidate [dict get $candidates $key] [$inst getLocation]] 0]
        }
        $iterm connect $net
        touch $net
      }
    }

    # Moved pins
    foreach merge $merges {
      lassign $merge root key
      set net [dict get $nets $key]
      touch $root
      touch $net
      foreach iterm [$root getITerms] {
        if { ![$iterm isOutputSignal] } {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    foreach move $moves {
      lassign $move inst pin key
      set iterm [$inst findITerm $pin]
      if { [dict exists $nets $key] } {
        set net [dict get $nets $key]
      } else {
        set net [lindex [nearest_candidate [dict get $candidates $key] [$inst getLocation]] 0]
      }
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      touch $net
    }

    # Removed cells
    foreach removed [dict get $entry removed_cells] {
      set inst [$block findInst "$prefix[db_name [dict get $removed name]]"]
      if { $inst eq "NULL" } {
        puts "eco: removed cell [dict get $removed name] of $store is not in the database"
        continue
      }
      if { [[$inst getMaster] isSequential] } {
        error "eco: the patch removes the register [$inst getName]"
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed_count
    }
  }
}

# DEAD CELLS
# Buffers that the flow put on a net whose loads the patch moved away, and the cells before them, drive
# nothing now. So do new cells whose only loads were on cells that the layout dropped. They go, and so do
# nets left without any pin.
set changed 1
while { $changed } {
  set changed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
      dict unset touched $name
      set changed 1
      continue
    }
    set driver [driver_of $net]
    if { $driver eq "" || [loads_of $net] > 0 } {
      continue
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0 } {
        incr outputs
      }
    }
    if { $outputs } {
      continue
    }
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing after the patch and goes"
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    set index [lsearch -exact $new_insts $inst]
    if { $index >= 0 } {
      set new_insts [lreplace $new_insts $index $index]
      incr swept_new_count
    } else {
      incr swept_count
    }
    odb::dbInst_destroy $inst
    set changed 1
  }
}

# CLOCK LEAVES
# Each new flop hangs on the leaf of its own store's gated clock tree whose buffer is nearest. Those are
# the nets below the store's clock gate that reach a register. A leaf takes at most two new flops, so that
# no leaf grows far beyond the tree's own fanout and slew.
proc gate_leaves { gate } {
  set leaves {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        set leaf 1
      } elseif { [regexp {^(BUF|HB|CKINV|INV)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if { $leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

set flop_leaf [dict create]
set leaf_flops [dict create]
dict for {store data} $stores {
  set prefix [dict get $data prefix]
  if { ![llength [lsearch -all -index 2 [dict get $data cells] 1]] } {
    continue
  }
  set gate [$block findInst "[regsub {u_fail_store/$} $prefix {}]u_store_gate/u_gate"]
  set leaves [gate_leaves $gate]
  if { ![llength $leaves] } {
    error "eco: the clock gate [$gate getName] has no leaf"
  }
  foreach cell [dict get $data cells] {
    lassign $cell inst cell_pins scan
    if { !$scan } {
      continue
    }
    set best ""
    foreach leaf $leaves {
      if { [dict exists $leaf_flops $leaf] && [dict get $leaf_flops $leaf] >= 2 } {
        continue
      }
      set d [distance [pin_place [driver_of $leaf]] [$inst getLocation]]
      if { $best eq "" || $d < [lindex $best 0] } {
        set best [list $d $leaf]
      }
    }
    if { $best eq "" } {
      error "eco: the leaves of [$gate getName] have no room for [$inst getName]"
    }
    lassign $best d leaf
    dict incr leaf_flops $leaf
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    dict set flop_leaf $inst $leaf
    puts [format "eco: %s on %s, %.1f um from its leaf buffer, %d clock pins there now" [$inst getName] \
      [$leaf getName] [expr { $d / double($micron) }] [loads_of $leaf]]
  }
}

# SCAN CHAINS
# Each new flop goes into the link of the base chains nearest to it, preferring links whose both ends sit
# on the flop's own leaf, so that no new link crosses a clock skew. It takes the link's scan input and
# drives the next stage's, so the chain keeps one inversion a stage.
set stream [open $::env(ECO_CHAINS)]
set chain_lines [split [string trim [read $stream]] \n]
close $stream
set chains [dict create]
set headers [dict create]
foreach line $chain_lines {
  if { [regexp {^chain (\d+) clock (\S+) length \d+ (\S+) (\S+)$} $line -> chain clock input output] } {
    dict set headers $chain [list $clock $input $output]
    dict set chains $chain {}
  } elseif { [regexp {^  (\S+)$} $line -> name] } {
    dict lappend chains $chain $name
  } else {
    error "eco: cannot read '$line' in $::env(ECO_CHAINS)"
  }
}

# The stage that drives a scan input, through the hold buffers that the flow may have put on the link
proc scan_source { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set stages [dict create]
dict for {chain names} $chains {
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "eco: chain $chain names $name, which the database lacks"
    }
    dict set stages $name [list [$inst getLocation] [[$inst findITerm CLK] getNet]]
  }
}

set enable_groups [dict create]
set flop_enable [dict create]
foreach flop $new_flops {
  set leaf [dict get $flop_leaf $flop]
  set place [$flop getLocation]
  set best ""
  dict for {chain names} $chains {
    set previous ""
    set index -1
    foreach name $names {
      lassign [dict get $stages $name] location clock
      if { $previous ne "" } {
        lassign $previous previous_location previous_clock
        set cost [expr { [distance $previous_location $place] + [distance $location $place] }]
        if { $previous_clock ne $leaf || $clock ne $leaf } {
          set cost [expr { $cost + 1000 * $micron }]
        }
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $chain $index]
        }
      }
      set previous [list $location $clock]
      incr index
    }
  }
  lassign $best cost chain index
  set names [dict get $chains $chain]
  set first [$block findInst [lindex $names $index]]
  set second [$block findInst [lindex $names [expr { $index + 1 }]]]

  set scan_net [[$second findITerm SI] getNet]
  if { [scan_source $scan_net] ne $first } {
    error "eco: the scan input of [$second getName] does not come from [$first getName] as chain $chain says"
  }
  set output [[$flop findITerm QN] getNet]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output
  }
  # A new flop's own enable is joined below, so a link that ends on one takes the enable it stands for.
  if { [dict exists $flop_enable [$second getName]] } {
    set enable [dict get $flop_enable [$second getName]]
  } else {
    set enable [[$second findITerm SE] getNet]
  }
  dict set flop_enable [$flop getName] $enable
  set root $enable
  while { [llength [$root getBTerms]] == 0 && [driver_of $root] ne ""
          && [regexp {^(BUF|HB)} [[[[driver_of $root] getInst] getMaster] getName]] } {
    set root [[[[driver_of $root] getInst] findITerm A] getNet]
  }
  if { [lsearch -exact [lmap bterm [$root getBTerms] { $bterm getName }] scan_en] < 0 } {
    error "eco: the scan enable of [$second getName] does not come from scan_en"
  }
  [$flop findITerm SI] connect $scan_net
  [$second findITerm SI] disconnect
  [$second findITerm SI] connect $output
  foreach net [list $scan_net $output] {
    touch $net
  }
  regexp {^(.*/)[^/]*$} [$flop getName] -> group
  dict lappend enable_groups $group [list $flop $enable]
  dict set chains $chain [linsert $names [expr { $index + 1 }] [$flop getName]]
  dict set stages [$flop getName] [list $place $leaf]
  puts [format "eco: %s in chain %d between stages %d and %d, %s" [$flop getName] $chain $index \
    [expr { $index + 1 }] [expr { $cost >= 1000 * $micron ? "across leaves" : "on its own leaf" }]]
}

# SCAN ENABLES
# The scan-enable tree mixes buffers and flops on every level, and its leaf nets carry 15 to 50 pins. A new
# flop on such a net would take that whole net's wire off for the detailed route. The new flops of each
# store therefore share one new buffer, whose input joins the net of the enable tree that then needs the
# shortest wire: among the leaf nets of the flops' chain neighbours and the nets above them up to scan_en,
# the one whose pins and the buffer span the smallest half-perimeter. Only that net is touched.
proc half_perimeter { net point } {
  set xs [list [lindex $point 0]]
  set ys [list [lindex $point 1]]
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys] }]
}

set enable_buffer_master BUFx2_ASAP7_75t_L
dict for {group members} $enable_groups {
  set xs {}
  set ys {}
  set candidates [dict create]
  foreach member $members {
    lassign $member flop enable
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
    set net $enable
    while { 1 } {
      dict set candidates [$net getName] $net
      if { [llength [$net getBTerms]] || [driver_of $net] eq ""
           || ![regexp {^BUF} [[[[driver_of $net] getInst] getMaster] getName]] } {
        break
      }
      set net [[[[driver_of $net] getInst] findITerm A] getNet]
    }
  }
  set place [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  set best ""
  dict for {name net} $candidates {
    set span [half_perimeter $net $place]
    if { $best eq "" || $span < [lindex $best 0] } {
      set best [list $span $net]
    }
  }
  lassign $best span source
  lassign [new_cell "${group}eco_scan_enable_buf" $enable_buffer_master] buffer
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  dict set targets $buffer $place
  set branch [odb::dbNet_create $block "${group}eco_scan_enable"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch
  foreach member $members {
    [[lindex $member 0] findITerm SE] connect $branch
  }
  touch $source
  touch $branch
  puts [format "eco: %d new flops of %s take their scan enable from %s on %s (%d pins, %.1f um half-perimeter\
    with the buffer), of %d nets of the enable tree" [llength $members] $group [$buffer getName] \
    [$source getName] [expr { [llength [$source getITerms]] + [llength [$source getBTerms]] }] \
    [expr { $span / double($micron) }] [dict size $candidates]]
}

file mkdir $results
set stream [open $results/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $headers $chain] clock input output
  set names [dict get $chains $chain]
  puts $stream "chain $chain clock $clock length [llength $names] $input $output"
  foreach name $names {
    puts $stream "  $name"
  }
}
close $stream

# SIZES OF THE NEW CELLS
# The patch brings its cells at the sizes of the ECO's synthesized netlist, which no timing repair has seen,
# and its row-limit select drives the store's must-repair fanout. With every base cell held, timing repair
# sizes only new cells on placement parasitics, and the legalizer places them again, the base cells locked.
# Placement parasitics read the base tile's worst setup 12 ps below sign-off's, so 20 ps of margin covers
# the detailed route's differences on the new nets.
set eco_setup_margin 20
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(BIRA_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "eco: worst setup slack before sizing, in ps"
report_worst_slack -max -digits 1
report_tns -digits 1

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
foreach inst $held {
  $inst setDoNotTouch 0
}

set resized 0
set extra {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $new_names $name] } {
    if { [dict get $new_names $name] ne [[$inst getMaster] getName] } {
      incr resized
    }
  } elseif { ![dict exists $start_places $name] && [lsearch -exact $new_insts $inst] < 0 } {
    lappend extra $name
  }
}
if { [llength $extra] } {
  error "eco: timing repair added cells [lrange $extra 0 9]"
}
puts "eco: $resized new cells resized"
puts "eco: worst setup slack after sizing, in ps"
report_worst_slack -max -digits 1
report_tns -digits 1

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# COUNTS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation] } {
    puts "eco: [$inst getName] moved"
    incr moved
  }
}
set largest 0
foreach inst $new_insts {
  set largest [expr { max($largest, [distance [dict get $targets $inst] [$inst getLocation]]) }]
}
set changed_cells [expr { [llength $new_insts] + $moved }]
puts "eco: [llength $new_insts] cells added ([llength $new_flops] flops, $restored_count copied from the base\
  netlist), $moved cells moved, $changed_cells added or moved"
puts [format "eco: largest legalization step of a new cell %.2f um" [expr { $largest / double($micron) }]]
puts "eco: $removed_count cells removed by the patch, $swept_count base cells and $swept_new_count new cells\
  that drove nothing after it"
# The limit is judged by the sign-off goal; the stage goes on, so that the layout can be judged whole.
if { $changed_cells > $::env(ECO_CELL_LIMIT) } {
  puts "eco: WARNING $changed_cells cells added or moved, more than the $::env(ECO_CELL_LIMIT) allowed"
}

# Every signal pin of a new cell must have its net.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# WIRES OFF THE TOUCHED NETS
set destroyed 0
set stream [open $results/eco_nets.txt w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  puts $stream $name
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $stream
# The new cells, for the route: base wires that cross them are routed again with the touched nets.
set stream [open $results/eco_cells.txt w]
foreach inst $new_insts {
  puts $stream [$inst getName]
}
close $stream
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "eco: [dict size $touched] touched nets, $destroyed wires removed, $unrouted signal nets without a wire"

# INCREMENTAL ROUTE OVERFLOW
# The router prints its congestion table after an incremental route only with -verbose, and no command
# returns the overflow, so the table is read from the captured log. Its capacity leaves out every wire that
# stood at -start_incremental, the touched nets' removed wires included, so the overflow errs high.
tee -variable route_report \
  [list global_route -end_incremental -verbose -congestion_report_file $results/congestion_eco.rpt]
set overflow ""
set layer_overflows {}
foreach line [split $route_report \n] {
  if { [regexp {^(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> layer total] } {
    if { $layer eq "Total" } {
      set overflow $total
    } else {
      lappend layer_overflows "$layer $total"
    }
  }
}
if { $overflow eq "" || [llength $layer_overflows] == 0 } {
  error "eco: the incremental global route printed no congestion table, so its overflow cannot be read"
}
puts "eco: incremental global route overflow $overflow ([join $layer_overflows {, }])"
# The stage goes on, because the detailed route can clear a small overflow, and the ECO route stops on any
# violation that it leaves.
if { $overflow > 0 } {
  puts "eco: WARNING the incremental global route left overflow $overflow for the detailed route to clear"
}

set unguided 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getGuides]] == 0
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    puts "eco: $name has no route guide"
    incr unguided
  }
}
if { $unguided } {
  error "eco: $unguided touched nets have no route guide after the global route"
}

# THRESHOLD-VOLTAGE SWAPS OF BASE CELLS
# Between the incremental global route's start and end, the global router takes the wires off every net of
# a cell whose master changes, so base cells are swapped only after its end, with the new cells held.
proc unwired_nets { block } {
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr count
    }
  }
  return $count
}
set unwired_before [unwired_nets $block]
foreach inst $new_insts {
  $inst setDoNotTouch 1
}
# Base cells on the failing paths take their SLVT twins, which have the same outline and pins, as the
# finishing stage's own threshold-voltage ECO does, so that no base cell moves.
set base_masters [dict create]
foreach inst $held {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}
# Repair may still size a cell up on the way; such a cell keeps its size and takes only the new flavour.
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -skip_last_gasp
set swapped 0
set kept_size 0
dict for {name master} $base_masters {
  set inst [$block findInst $name]
  set now [[$inst getMaster] getName]
  if { $now eq $master } {
    continue
  }
  regexp {^(.*)_ASAP7_75t_([LRS]+)$} $master -> old_base old_flavour
  regexp {^(.*)_ASAP7_75t_([LRS]+)$} $now -> new_base new_flavour
  if { $new_base ne $old_base } {
    set twin [$db findMaster "${old_base}_ASAP7_75t_$new_flavour"]
    if { $twin eq "NULL" || ![$inst swapMaster $twin] } {
      error "eco: base cell $name changed from $master to $now and has no twin in its own size"
    }
    incr kept_size
  }
  if { [[$inst getMaster] getName] ne $master } {
    incr swapped
  }
}
puts "eco: $swapped base cells swapped to another threshold voltage ($kept_size of them kept at their size)"
foreach inst $new_insts {
  $inst setDoNotTouch 0
}
# ECO_SWAP_FAULT=1 plants a fault for the guard's own test: the wire of one swapped cell's output net goes.
if { [info exists ::env(ECO_SWAP_FAULT)] && $::env(ECO_SWAP_FAULT) } {
  dict for {name master} $base_masters {
    set inst [$block findInst $name]
    if { [[$inst getMaster] getName] eq $master } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL" } {
        puts "eco: planted fault: the wire of [[$iterm getNet] getName] goes"
        odb::dbWire_destroy [[$iterm getNet] getWire]
        break
      }
    }
    break
  }
}
set unwired_after [unwired_nets $block]
if { $unwired_after != $unwired_before } {
  error "eco: the swaps took the wires off [expr { $unwired_after - $unwired_before }] nets"
}
puts "eco: $unwired_after signal nets without a wire after the swaps, as before them"
puts "eco: worst setup slack after the swaps, in ps"
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $results/6_1_eco_grt.odb
