source [file join [file dirname [info script]] .. flow pin_order.tcl]

set failures 0
proc check { condition message } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# FLOW SETTINGS
set settings {}
set stream [open $::env(CHECK_CONFIG) r]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $stream
proc setting { name } {
  upvar settings settings
  return [expr { [dict exists $settings $name] ? [dict get $settings $name] : "" }]
}
check { [setting CORE_UTILIZATION] eq "" && [llength [setting DIE_AREA]] == 4 && [llength [setting CORE_AREA]] == 4 } \
  "outline fixed (DIE_AREA [setting DIE_AREA], CORE_AREA [setting CORE_AREA])"
check { [setting MAX_ROUTING_LAYER] eq "M7" } "signals end on M7 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um { value } {
  upvar micron micron
  return [expr { $value / double($micron) }]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# DIE AND UTILIZATION
set ratio [expr { double([$core dy]) / [$core dx] }]
check { abs($ratio - 1.6) < 0.02 } \
  [format "core is %.1f x %.1f um, height over width %.3f" [um [$core dx]] [um [$core dy]] $ratio]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]]) }]
check { $utilization >= 50 && $utilization <= 75 } [format "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  $utilization $cell_area $macro_area]

# MACROS
set subarrays {}
set global ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "fakeram7_256x34" } {
    set indices [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]] { set index }]
    lassign $indices first second
    if { [llength $indices] == 2 && $second < 4 } {
      set subarray [expr { 4 * $first + $second }]
    } else {
      set subarray [lindex $indices end]
    }
    dict set subarrays $subarray $inst
  } elseif { $master eq "fakeram7_256x32" } {
    set global $inst
  }
}
check { [dict size $subarrays] == 16 && $global ne "" } "16 subarray macros and one global column macro"
set band [expr { [$core dy] / 4.0 }]
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set placed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
    lappend placed [$inst getBBox]
  }
}
proc overlaps { a b } {
  return [expr { [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax] }]
}
foreach subarray [lsort -integer [dict keys $subarrays]] {
  set inst [dict get $subarrays $subarray]
  set wanted [lindex {MY R0 MY R0} [expr { $subarray % 4 }]]
  set box [$inst getBBox]
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 - [$core yMin] }]
  check { [$inst getOrient] eq $wanted && int($centre / $band) == $subarray / 4 && [$inst isFixed] } \
    "subarray $subarray at [$inst getOrient] in band [expr { int($centre / $band) }] ([$inst getName])"
}
check { [$global getOrient] eq "R0" && [$global isFixed] } "global column macro at [$global getOrient], pins facing west"
foreach domain {0 1 2 3} {
  set xs [lmap t {0 1 2 3} { [[dict get $subarrays [expr { 4 * $domain + $t }]] getBBox] xMin }]
  check { $xs eq [lsort -integer $xs] } "band $domain runs 4d to 4d+3 from west to east"
}
set global_centre [expr { ([[$global getBBox] yMin] + [[$global getBBox] yMax]) / 2 }]
check { abs($global_centre - ([$core yMin] + [$core yMax]) / 2) < 0.05 * [$core dy] } "global column macro at mid-height"

foreach inst [concat [dict values $subarrays] [list $global]] {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if { $halo eq "NULL" } {
    check 0 "[$inst getName] has a halo"
    continue
  }
  set keep_out [odb::Rect]
  $keep_out init [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
    [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]
  set clear 1
  foreach row $rows {
    if { [overlaps $row $keep_out] } {
      set clear 0
    }
  }
  foreach cell $placed {
    if { [overlaps $cell $keep_out] } {
      set clear 0
    }
  }
  check { [um [$halo xMin]] >= 2 && $clear } "[$inst getName] keeps a [um [$halo xMin]] um halo free of rows and cells"
}

# PINS
set west_order [read_pin_order $::env(PIN_ORDER_FILE)]
set west {}
set east {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  if { [string match rtr_* $name] } {
    if { [$box xMin] != [$die xMin] } {
      lappend misplaced $name
    }
    lappend west [list $name [$box yMin]]
  } else {
    if { [$box xMax] != [$die xMax] } {
      lappend misplaced $name
    }
    lappend east [list $name [$box yMin]]
  }
  if { $layer ni {M2 M3 M4 M5 M6 M7} } {
    lappend misplaced "$name ($layer)"
  }
}
check { ![llength $misplaced] } \
  "router pins west, all others east, on M2 to M7 ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
set placed_order [lmap pin [lsort -integer -index 1 $west] { lindex $pin 0 }]
check { $placed_order eq $west_order } "west pins follow the table \"West pin order\" south to north"
set east_order [lmap pin [lsort -integer -index 1 $east] { lindex $pin 0 }]
set clk [lsearch $east_order clk]
set aclk [lsearch $east_order aclk]
set clk_y [lindex [lsearch -inline -index 0 $east clk] 1]
check { abs($clk - $aclk) == 1 && abs($clk_y - ([$core yMin] + [$core yMax]) / 2) < 0.05 * [$core dy] } \
  "clk and aclk side by side at mid-height of the east edge"

# POWER
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check { [dict exists $layers M8] && [dict exists $layers M9] } "$net has straps on M8 and M9 ([lsort [dict keys $layers]])"
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend floating [$inst getName]
    }
  }
}
check { ![llength $floating] } "every supply pin is on VDD or VSS ([llength $floating] open: [lrange $floating 0 2])"
set high 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [$wire getShapes] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7 } {
        incr high
      }
    }
  }
}
check { $high == 0 } "no signal wire above M7 ($high found)"

# SCAN CHAINS
# Each chain runs from scan_in[i] through buffers to a scan input, from each stage's QN to the next stage's
# scan input, and from the last stage to scan_out[i]. Every flop is a scan flop on exactly one chain.
proc fanout_ends { net } {
  set ends {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend ends [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend ends $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend queue $output
        }
      }
    }
  }
  return $ends
}
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} } {
            set next [$input getNet]
          }
        }
      }
    }
    if { $next eq "" || $next eq "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}

# The macro wrappers' shift_exit flops are the only plain flops, by design.
set scan_flops 0
set plain_flops 0
set exit_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
    if { [string match "*u_sram/shift_exit*" [$inst getName]] || [string match "u_global_columns/shift_exit*" [$inst getName]] } {
      incr exit_flops
    } else {
      incr plain_flops
    }
  }
}
check { $plain_flops == 0 && $exit_flops > 0 } \
  "every flop but the shift_exit flops is a scan flop ($scan_flops scan flops, $exit_flops shift_exit, $plain_flops others)"

set stitched {}
set chains_ok 0
for { set chain 0 } { $chain < 16 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set ends [fanout_ends [$port getNet]]
  set length 0
  set clocks {}
  set problem ""
  while { 1 } {
    if { [llength $ends] != 1 } {
      set problem "[llength $ends] scan loads after stage $length"
      break
    }
    set next [lindex $ends 0]
    if { $next eq "scan_out\[$chain\]" } {
      break
    }
    if { [string match scan_out* $next] } {
      set problem "ends on $next"
      break
    }
    if { [dict exists $stitched $next] } {
      set problem "[$next getName] is on two chains"
      break
    }
    dict set stitched $next $chain
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    incr length
    set ends [fanout_ends [[$next findITerm QN] getNet]]
  }
  set clocks [dict keys $clocks]
  if { $problem eq "" && [llength $clocks] != 1 } {
    set problem "mixes clocks $clocks"
  }
  check { $problem eq "" && $length > 0 } \
    "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flops on $clocks $problem"
}
check { [dict size $stitched] == $scan_flops } "the chains hold all $scan_flops scan flops ([dict size $stitched] stitched)"

puts [expr { $failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED" }]
exit [expr { $failures ? 1 : 0 }]
