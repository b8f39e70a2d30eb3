# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 over rows and macros, M6 and M7 between them, and an M8/M9 mesh on top
# that takes the feed points. Signals stay below M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
# M9 repeats each rail every 8 um, so that every 16 um bump pad lands on two straps of its rail wherever
# the bump grid falls. At 10 um a pad could meet one, and the 1.1 die admits alignments with 8 bumps a rail.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# DENSER M9 OVER THE MACRO COLUMNS
# Most of the current is drawn by the macros, so each macro column gets one more VDD/VSS pair over its
# middle.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($micron) }]
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict set columns [$box xMin] [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
  }
}
foreach middle [dict values $columns] {
  set offset [expr { round(($middle - $core_west - 2.1) / 0.08) * 0.08 }]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts closer than the deck allows, and V8 cuts would break the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Finer M5 straps over each macro reach its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeram7_256x32} \
  -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
