# Die and core for 50% starting utilization and a 1.6:1 core, long edge west, from a synthesized netlist.
# The result goes into flow/config.mk once per RTL freeze; scripts/check_utilization.tcl then checks it.
proc square_um { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron] }]
}

if { ![info exists ::env(OUTLINE_SYNTH_ODB)] || ![file readable $::env(OUTLINE_SYNTH_ODB)] } {
  puts "outline: FAIL no readable OUTLINE_SYNTH_ODB"
  exit 1
}

# DESIGN AREA
# The same sum as check_utilization.tcl: every instance that survives the floorplan's dead logic sweep.
read_db $::env(OUTLINE_SYNTH_ODB)
source [file join [file dirname [info script]] .. flow floorplan_pre.tcl]
eliminate_dead_logic
set block [ord::get_db_block]
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr { $design_area + [square_um $block [expr { double([$master getWidth]) * [$master getHeight] }]] }]
}

# CORE
# Rows of 0.27 um and sites of 0.054 um. The width is rounded to the nearest site count, and the height to
# the row count that keeps the ratio nearest 1.6.
set site 0.054
set row 0.27
set margin 1.08
set core_area [expr { $design_area / 0.5 }]
set sites [expr { round(sqrt($core_area / 1.6) / $site) }]
set width [expr { $sites * $site }]
set rows [expr { round(1.6 * $width / $row) }]
set height [expr { $rows * $row }]
set start [expr { 100 * $design_area / ($width * $height) }]
set ratio [expr { $height / $width }]

# DIE
# The core keeps 1.08 um (four rows) to each die edge, as the platform's default margin does.
set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]
puts [format "design area %.1f um2 of %d instances" $design_area [llength [$block getInsts]]]
puts [format "core %.3f x %.3f um (%d sites, %d rows), ratio %.4f, starting utilization %.2f%%" \
  $width $height $sites $rows $ratio $start]
puts [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr { $die_width * $die_height }]]
puts [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $width }] \
  [expr { $margin + $height }]]
if { abs($start - 50) > 0.5 || abs($ratio / 1.6 - 1) > 0.01 } {
  puts "outline: FAIL the rounded core misses 50% or 1.6:1"
  exit 1
}
