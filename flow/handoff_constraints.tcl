# LIBRARIES
# The reference register of each port budget is the one nearest the mean clock arrival at both corners of
# the flow, so both are loaded. The RVT buffers are the SDC's port drivers.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  set libraries [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*]
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lappend libraries {*}[glob $platform/lib/NLDM/fakeram7_256x3{2,4}.lib]
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

# ROUTED TILE
set folder $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)

# The SPEF is read once for each corner. Read once without -corner, it leaves the FF nets with the SS pin
# capacitance, and the FF arrivals that choose the reference register come out about 5 ps early.
foreach corner {SS FF} {
  read_spef -corner $corner $folder/bira_tile.spef
}

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival once the tree is built, as in the flow after
# the tree, and write_sdc names the reference register of each.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source constraints/bira_tile_$mode.sdc
write_sdc -no_timestamp $folder/bira_tile_$mode.sdc
