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

proc finish { } {
  global failures
  puts [expr { $failures ? "check_utilization: FAIL ($failures)" : "check_utilization: PASS" }]
  exit [expr { $failures ? 1 : 0 }]
}

proc square_um { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron] }]
}

proc master_area { block master } {
  return [square_um $block [expr { double([$master getWidth]) * [$master getHeight] }]]
}

proc physical_only { master } {
  set type [$master getType]
  return [expr { $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
                 || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

# DATABASES
foreach variable {CHECK_SYNTH_ODB CHECK_FLOOR_ODB CHECK_ODB} {
  set path [expr { [info exists ::env($variable)] ? $::env($variable) : "" }]
  check { $path ne "" && [file readable $path] } "$variable reads '$path'"
}
if { $failures } {
  finish
}

# SYNTHESIZED AREA
# Starting utilization is the area of every instance, macros included and without halos, that the
# floorplan step keeps from the synthesized netlist. Scan swap and timing repair change the netlist after
# that, so we take the synthesized netlist and drop its dead logic as the floorplan step does.
read_db $::env(CHECK_SYNTH_ODB)
source [file join [file dirname [info script]] .. flow floorplan_pre.tcl]
eliminate_dead_logic
set synth_block [ord::get_db_block]
set design_area 0.0
set synth_macro_area 0.0
foreach inst [$synth_block getInsts] {
  set design_area [expr { $design_area + [master_area $synth_block [$inst getMaster]] }]
  if { [[$inst getMaster] isBlock] } {
    set synth_macro_area [expr { $synth_macro_area + [master_area $synth_block [$inst getMaster]] }]
  }
}
set synth_count [llength [$synth_block getInsts]]

# FLOORPLAN
set floor_db [odb::dbDatabase_create]
odb::read_db $floor_db $::env(CHECK_FLOOR_ODB)
set floor_block [[$floor_db getChip] getBlock]
set micron [$floor_block getDbUnitsPerMicron]
set die [$floor_block getDieArea]
set core [$floor_block getCoreArea]

# With CHECK_UTILIZATION_SELFTEST=1 the floorplan core grows 4% to the north in memory, so that the run
# must fail.
if { [info exists ::env(CHECK_UTILIZATION_SELFTEST)] && $::env(CHECK_UTILIZATION_SELFTEST) } {
  set grown [odb::Rect]
  $grown init [$core xMin] [$core yMin] [$core xMax] [expr { [$core yMax] + [$core dy] / 25 }]
  $floor_block setCoreArea $grown
  set core [$floor_block getCoreArea]
  puts "self-test: floorplan core grown to [expr { [$core dy] / double($micron) }] um high"
}

check { [$core dx] > 0 && [$core dy] > 0 } "[file tail $::env(CHECK_FLOOR_ODB)] has a core"
if { $failures } {
  finish
}
set core_area [square_um $floor_block [$core area]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" [expr { [$die dx] / double($micron) }] \
  [expr { [$die dy] / double($micron) }] [expr { [$core dx] / double($micron) }] \
  [expr { [$core dy] / double($micron) }] $core_area]
set ratio [expr { double([$core dy]) / [$core dx] }]
check { abs($ratio / 1.6 - 1) <= 0.01 } [format "core height over width %.4f, within 1%% of 1.6" $ratio]
set start [expr { 100 * $design_area / $core_area }]
check { abs($start - 50) <= 0.5 } \
  [format "starting utilization %.2f%%, within 0.5 points of 50%%: %.1f um2 of %d synthesized instances" \
  $start $design_area $synth_count]
puts [format "note  of which standard cells %.1f um2 and macros %.1f um2" [expr { $design_area - $synth_macro_area }] \
  $synth_macro_area]

set floor_area 0.0
foreach inst [$floor_block getInsts] {
  if { ![physical_only [$inst getMaster]] } {
    set floor_area [expr { $floor_area + [master_area $floor_block [$inst getMaster]] }]
  }
}
puts [format "note  after scan swap and timing repair the floorplan holds %.1f um2 of logic and macros (%.2f%%)" \
  $floor_area [expr { 100 * $floor_area / $core_area }]]

# FINAL UTILIZATION
# Cells count at their footprint without taps, fillers, decaps, antenna diodes and end caps. The first
# figure divides by the core less the macro footprints, the second by the rows, which also leave out the
# macro halos.
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(CHECK_ODB)
set final_block [[$final_db getChip] getBlock]
set final_core [$final_block getCoreArea]
check { [$final_core xMin] == [$core xMin] && [$final_core yMin] == [$core yMin]
        && [$final_core xMax] == [$core xMax] && [$final_core yMax] == [$core yMax] } \
  "final core equals the floorplan core"

set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$final_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    set width [expr { min([$box xMax], [$final_core xMax]) - max([$box xMin], [$final_core xMin]) }]
    set height [expr { min([$box yMax], [$final_core yMax]) - max([$box yMin], [$final_core yMin]) }]
    if { $width > 0 && $height > 0 } {
      set macro_area [expr { $macro_area + [square_um $final_block [expr { double($width) * $height }]] }]
    }
  } elseif { ![physical_only $master] } {
    set cell_area [expr { $cell_area + [master_area $final_block $master] }]
    incr cell_count
  }
}
set row_area 0.0
foreach row [$final_block getRows] {
  set row_area [expr { $row_area + [square_um $final_block [[$row getBBox] area]] }]
}
set open_area [expr { [square_um $final_block [$final_core area]] - $macro_area }]
check { $cell_count > 0 && $open_area > 0 && $row_area > 0 } \
  [format "final utilization %.2f%% of the core less macros, %.2f%% of the rows: %.1f um2 of %d cells in %s" \
  [expr { $open_area > 0 ? 100 * $cell_area / $open_area : 0 }] \
  [expr { $row_area > 0 ? 100 * $cell_area / $row_area : 0 }] $cell_area $cell_count [file tail $::env(CHECK_ODB)]]

finish
