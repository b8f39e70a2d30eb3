# CLOCK WIRES
# Clock nets are routed on M5 to M7, so the tree is built with M5's resistance rather than the platform's
# 51 ohm/um average.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own and pads it with delay buffers, which clocked
# them up to 150 ps after the flops and cost hold buffers at every macro input. They leave the net here and
# join the register tree once it is built.
set ::bira_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    error "cts_pre: [$inst getName]/clk is not connected"
  }
  lappend ::bira_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::bira_macro_clocks] macro clock pins taken off the tree"
