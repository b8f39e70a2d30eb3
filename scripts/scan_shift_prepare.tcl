set design $::env(SCAN_DESIGN)
set chain_file $::env(SCAN_CHAINS)
set build_dir $::env(SCAN_DIR)
set fault [expr { [info exists ::env(SCAN_FAULT)] ? $::env(SCAN_FAULT) : "" }]
set chain_count 16

# A broken chain exits 1; a file that cannot be read or parsed exits 2.
proc fail { status message } {
  puts "FAIL: $message"
  exit $status
}

# NETLIST
# Physical-only cells are dropped, and everything that carries logic is kept.
if { [string match *.odb $design] } {
  read_db $design
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
        lappend physical [$master getName]
      }
    }
  }
  set netlist_file $build_dir/bira_tile_written.v
  write_verilog -remove_cells $physical $netlist_file
} else {
  set netlist_file $design
}

# CHAIN LIST
# Names in the list carry the database's escapes, which the netlist writer drops.
set stream [open $chain_file]
set lines [split [read -nonewline $stream] \n]
close $stream
set chains {}
set chain -1
set number 0
foreach line $lines {
  incr number
  if { [regexp {^chain (\d+) clock (clk|aclk) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$} $line \
          -> chain clock length input output] } {
    if { $input != $chain || $output != $chain || [dict exists $chains $chain] } {
      fail 2 "$chain_file line $number: chain $chain repeats or names the ports of another chain"
    }
    dict set chains $chain [dict create clock $clock length $length flops {}]
  } elseif { $chain >= 0 && [regexp {^  (\S+)$} $line -> name] } {
    dict with chains $chain {
      lappend flops [regsub -all {\\(.)} $name {\1}]
    }
  } else {
    fail 2 "$chain_file line $number is neither a chain header nor a flop: '$line'"
  }
}

set listed {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { ![dict exists $chains $chain] } {
    fail 2 "$chain_file has no chain $chain"
  }
  set flops [dict get $chains $chain flops]
  if { [llength $flops] != [dict get $chains $chain length] } {
    fail 2 "$chain_file: chain $chain lists [llength $flops] flops, its header says [dict get $chains $chain length]"
  }
  set index 0
  foreach flop $flops {
    if { [dict exists $listed $flop] } {
      fail 2 "$chain_file: $flop is listed twice"
    }
    dict set listed $flop [list $chain $index]
    incr index
  }
}
if { [dict size $chains] != $chain_count } {
  fail 2 "$chain_file has [dict size $chains] chains, expected $chain_count"
}

# SCAN FLOPS IN THE NETLIST
# The kit models are typical RVT only, so every cell is renamed to its RVT twin. The threshold voltage does
# not change the function.
set stream [open $netlist_file]
set netlist [split [read -nonewline $stream] \n]
close $stream
set scan_input {}
set instance ""
set number 0
foreach line $netlist {
  if { [regexp {^ (\S+)_ASAP7_75t_(L|SL) (\\\S+ |\S+ )} $line -> master flavour name] } {
    lset netlist $number [regsub {_ASAP7_75t_(L|SL) } $line {_ASAP7_75t_R }]
    set instance ""
    if { [string match SDFH* $master] } {
      set instance [regsub {^\\} [string trimright $name] {}]
      if { ![dict exists $listed $instance] } {
        fail 1 "scan flop $instance is on no chain"
      }
    }
  }
  if { $instance ne "" && [regexp {\.SI\(([^()]*)\)} $line -> net] } {
    dict set scan_input $instance [list $number $net]
    set instance ""
  }
  incr number
}
dict for {flop place} $listed {
  if { ![dict exists $scan_input $flop] } {
    fail 1 "chain [lindex $place 0] stage [lindex $place 1]: $flop is no scan flop of the netlist"
  }
}

# FAULT
# A fault is placed on purpose to show that the simulation catches it: break leaves a scan input open,
# swap exchanges two neighbouring stages, invert puts an inverter in front of a scan input.
proc connect_scan_input { flop net } {
  global netlist scan_input
  lassign [dict get $scan_input $flop] number old
  lset netlist $number [string map [list ".SI($old)" ".SI($net)"] [lindex $netlist $number]]
}

if { $fault ne "" } {
  if { ![regexp {^(break|swap|invert):(\d+):(\d+)$} $fault -> kind chain index] || $chain >= $chain_count } {
    fail 2 "SCAN_FAULT '$fault' is not break, swap or invert:CHAIN:STAGE"
  }
  set flops [dict get $chains $chain flops]
  set last [expr { $kind eq "swap" ? $index + 2 : $index }]
  if { $last >= [llength $flops] } {
    fail 2 "SCAN_FAULT '$fault' runs past the end of chain $chain"
  }
  set stages [lrange $flops $index $last]
  set nets [lmap flop $stages { lindex [dict get $scan_input $flop] 1 }]
  switch $kind {
    break {
      connect_scan_input [lindex $stages 0] ""
    }
    swap {
      connect_scan_input [lindex $stages 0] [lindex $nets 2]
      connect_scan_input [lindex $stages 1] [lindex $nets 0]
      connect_scan_input [lindex $stages 2] [lindex $nets 1]
    }
    invert {
      connect_scan_input [lindex $stages 0] scan_fault_inverted
      set end [lsearch -exact $netlist endmodule]
      set netlist [linsert $netlist $end " INVx1_ASAP7_75t_R scan_fault_inverter (.A([lindex $nets 0]), .Y(scan_fault_inverted));"]
      set ports [lsearch -regexp $netlist {^ *(input|output|inout) }]
      set netlist [linsert $netlist $ports " wire scan_fault_inverted;"]
    }
  }
  puts "scan_shift: fault $kind placed at chain $chain stage $index ([lindex $stages 0])"
}

set stream [open $build_dir/bira_tile_scan.v w]
puts $stream [join $netlist \n]
close $stream

# STAGE PROBES
# Each stage's QN is read by name, so that an exchange of two stages shows, which the ports cannot see.
set lengths [lmap chain [lsort -integer [dict keys $chains]] { dict get $chains $chain length }]
set longest [tcl::mathfunc::max {*}$lengths]
set stream [open $build_dir/scan_chains.svh w]
puts $stream "localparam int CHAINS = $chain_count;"
puts $stream "localparam int LONGEST = $longest;"
puts $stream "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $stream "logic \[LONGEST-1:0\] stage \[CHAINS\];"
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set index 0
  foreach flop [dict get $chains $chain flops] {
    puts $stream "assign stage\[$chain\]\[$index\] = dut.\\$flop .QN;"
    incr index
  }
}
close $stream
puts "scan_shift: $chain_count chains, [dict size $listed] scan flops, each on one chain ($netlist_file)"
