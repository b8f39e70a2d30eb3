proc finish { verdict message } {
  puts "check_slvt: $verdict $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

# DATABASE
set odb_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "" }]
if { $odb_file eq "" || ![file readable $odb_file] } {
  finish FAIL "no database at '$odb_file'"
}
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]

# SELF-TEST
# With CHECK_SLVT_SELFTEST=1 every second LVT logic cell takes its SLVT twin in memory, so that the run
# must fail. Nothing is written back.
if { [info exists ::env(CHECK_SLVT_SELFTEST)] && $::env(CHECK_SLVT_SELFTEST) } {
  set swapped 0
  set skip 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] } {
      continue
    }
    set skip [expr { !$skip }]
    set twin [$db findMaster "${base}_ASAP7_75t_SL"]
    if { $skip || $twin eq "NULL" } {
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  puts "self-test: $swapped LVT cells swapped to SLVT"
}

# COUNT BY FLAVOR
# Tap cells, fillers, decaps, antenna diodes and end caps carry no logic and are left out. Tie cells drive
# logic and count.
set counts [dict create L 0 SL 0 R 0]
set physical 0
set macros 0
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
       || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr physical
    continue
  }
  if { ![string match CORE* $type] || ![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor] } {
    dict set unknown $name $type
    continue
  }
  dict incr counts $flavor
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}

# REPORT
set lvt [dict get $counts L]
set slvt [dict get $counts SL]
set rvt [dict get $counts R]
set cells [expr { $lvt + $slvt + $rvt }]
puts "database $odb_file"
puts "cells: LVT $lvt, SLVT $slvt, RVT $rvt, total $cells"
puts "left out: $physical physical-only cells, $macros macros; $unplaced counted cells are not placed"
if { [dict size $unknown] } {
  finish FAIL "[dict size $unknown] masters of no known flavor: [lrange [dict keys $unknown] 0 4]"
}
if { $cells == 0 } {
  finish FAIL "no standard cells in the database"
}
set share [format "%.2f%%" [expr { 100.0 * $slvt / $cells }]]
if { 100 * $slvt > 28 * $cells } {
  finish FAIL "SLVT $share of $cells cells, above the 28% limit"
}
finish PASS "SLVT $share of $cells cells, limit 28%"
