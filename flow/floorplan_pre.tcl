# MUST-REPAIR COLUMN COUNTS
# Nothing in the base revision reads the stores' per-subarray must-repair column counts, so the floorplan's
# dead logic sweep would remove them with their update logic. The ECO revision's free-column rule reads them,
# so their flops are held by dont_touch until the scan swap releases them, and the ECO adds only its own cells.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if { [string match "*/u_fail_store/must_repair_column_count*" [$inst getName]] } {
    $inst setDoNotTouch 1
    incr held
  }
}
if { $held != 32 } {
  error "floorplan_pre: found $held must-repair column count flops, expected 8 in each of the 4 stores"
}
utl::info FLW 903 "floorplan_pre: $held must-repair column count flops held through the dead logic sweep"
