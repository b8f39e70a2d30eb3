# LIBRARIES
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set libraries [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*]
lappend libraries {*}[glob $platform/lib/NLDM/fakeram7_256x3{2,4}.lib]
foreach library $libraries {
  read_liberty $library
}

# ROUTED TILE
set folder $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)
read_spef $folder/bira_tile.spef

# CONSTRAINTS
# The clocks are propagated through the routed tree, so every arc of the model carries the tile's own
# insertion delay.
set ::clock_tree_built 1
source constraints/bira_tile_views.sdc

# MODEL
write_timing_model -library_name bira_tile_$corner -cell_name bira_tile $folder/bira_tile_$corner.lib
