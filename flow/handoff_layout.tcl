read_db $::env(HANDOFF_ODB)
set folder $::env(HANDOFF_DIR)
set design [[ord::get_db_block] getName]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $folder/$design.lef

# NETLISTS
# The plain netlist leaves out fillers, decaps and taps, which have no signal pins. The power-aware one keeps
# them, since their supply pins are connected.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_power.v

# PARASITICS
# The kit has one set of extraction rules, so this SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $folder/$design.spef
