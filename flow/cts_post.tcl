source /opt/signoff/sdc.tcl
source $::env(BIRA_FLOW_DIR)/clock_balance.tcl

# MACRO CLOCKS
# Each SRAM hangs on the output of the nearest leaf buffer of the ungated register tree, a few microns from
# its clock pin, and is clocked with the flops around it. Hung one level higher, on the leaf buffer's input
# net, the wire back to that net's driver put 170 ps and 430 ps of slew on twelve leaves. A leaf takes one
# SRAM at most: one that took two neighbouring SRAMs read 85.7 ps of clock slew at SS on its registers at
# global route.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if { ![string match "clknet_leaf_*_clk_regs" [$net getName]] } {
    continue
  }
  set driver [::bira_drive_pin $net]
  if { $driver ne "" } {
    lappend leaves [$driver getInst]
  }
}
if { ![llength $leaves] } {
  error "cts_post: no leaf buffer of the register tree"
}
set macro_leaves [dict create]
foreach entry $::bira_macro_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    if { [dict exists $macro_leaves [$leaf getName]] } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "" || $d < $distance } {
      set nearest $leaf
      set distance $d
    }
  }
  if { $nearest eq "" } {
    error "cts_post: no free leaf buffer for $name"
  }
  dict set macro_leaves [$nearest getName] $name
  set leaf_net [[$nearest findITerm Y] getNet]
  $pin connect $leaf_net
  puts [format "cts_post: %s/clk on %s, %.1f um from its leaf buffer" $name [$leaf_net getName] \
    [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
}

# CLOCK LEAVES
# The tree builder puts the leaf buffers of a gated tree at its H-tree branch points. The global-row
# registers of a domain spread over all four subarrays, so some leaves reached registers 45 to 53 um away,
# and their wires gave clock pins up to 77 ps of slew at TT against the kit's 60 ps. Registers farther than
# 30 um from their leaf buffer move to a buffer of their own at their centre, driven from the leaf buffer's
# input so that they stay at the same depth. A leaf left with only far registers moves instead.
set leaf_reach [expr { 30 * [$block getDbUnitsPerMicron] }]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set split_count 0
set moved_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [::bira_drive_pin $net]
  if { $driver eq "" || [[$driver getInst] getMaster] ne $leaf_master } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set near 0
  set far {}
  foreach pin [$net getITerms] {
    if { $pin eq $driver } {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if { [[[$pin getInst] getMaster] isSequential] && abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach } {
      lappend far [list $pin $x $y]
    } else {
      incr near
    }
  }
  if { ![llength $far] } {
    continue
  }

  # Far registers within the reach of each other share one buffer.
  set groups {}
  while { [llength $far] } {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry pin x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_reach } {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set far $rest
  }

  set leaf [$driver getInst]
  set input_net [[$leaf findITerm A] getNet]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry pin x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { round($sum_x / double([llength $group])) }]
    set y [expr { round($sum_y / double([llength $group])) }]
    if { $near == 0 && [llength $groups] == 1 } {
      $leaf setLocation $x $y
      incr moved_count
      continue
    }
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_split_$split_count"]
    set branch [odb::dbNet_create $block "clknet_split_$split_count"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $branch
    foreach entry $group {
      set pin [lindex $entry 0]
      $pin disconnect
      $pin connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split_count
  }
}
puts "cts_post: $split_count leaf buffers added and $moved_count moved for registers beyond 30 um"

# AXI CLOCK ROOT
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::bira_delay_clock_root aclk {HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L} core_clk axi_clk slow 40

# STORE CLOCK BRANCHES (trial, off unless BIRA_STORE_CLOCK_BALANCE is 1)
# Each fail store sits behind its domain's clock gate, and the tree builder clocked it apart from the
# ungated register tree: in release 1.1 at SS the store register that ends the worst path arrived at 218 ps
# against 326 ps at the fail queue register that starts it. Every path out of a store keeps at least
# 190 ps of setup slack on the routed tile. The trial brings each store's mean arrival up to its fail
# queue's with delay cells after the store gate. It moved the stores of domains 0 and 1 by 26 and 69 ps,
# and none in domains 2 and 3, whose stores already arrive after their queues on average, so it does not
# reach the ECO's failing path in domain 3 (runs/layout_1_1.rst, run store-skew-1). Aimed at the 16 queue
# head registers that start the loop (run store-skew-2), it moved domains 0, 1 and 3 by 40, 69 and 26 ps and
# took the ECO's placed setup from -65.4 to -30.0 ps, with 98 registers then beyond 5% of the period from
# the core_clk mean at SS. The flow leaves it off.
# BIRA_STORE_CLOCK_TARGET names the queue registers whose mean is the target, by the part of their name
# after the domain: u_fail_queue/ (all 716, the default) or u_fail_queue/fail_ (the head registers that
# start the loop's paths).
if { [info exists ::env(BIRA_STORE_CLOCK_BALANCE)] && $::env(BIRA_STORE_CLOCK_BALANCE) == 1 } {
  set target_part "u_fail_queue/"
  if { [info exists ::env(BIRA_STORE_CLOCK_TARGET)] } {
    set target_part $::env(BIRA_STORE_CLOCK_TARGET)
  }
  foreach domain {0 1 2 3} {
    ::bira_delay_gated_branch "g_domain\\\[$domain\\\].u_domain/u_store_gate/u_gate" \
      "g_domain\[$domain\].u_domain/u_fail_store/" "g_domain\[$domain\].u_domain/$target_part" \
      BUFx2_ASAP7_75t_SL core_clk slow 12
  }
}
# A third trial (BIRA_STORE_CLOCK_BALANCE=2) delays single leaves of each store's tree instead: a leaf whose
# registers have less than 200 ps of setup slack at D, on placement parasitics after the tree, takes up
# to that much delay while the paths out of its registers keep 60 ps (run store-skew-3). It took 1,067 cells
# and left the ECO's placed setup at -41.8 ps, worse than store-skew-2. The flow leaves it off.
if { [info exists ::env(BIRA_STORE_CLOCK_BALANCE)] && $::env(BIRA_STORE_CLOCK_BALANCE) == 2 } {
  set ::clock_tree_built 1
  source $::env(BIRA_SDC_FILE)
  estimate_parasitics -placement
  foreach domain {0 1 2 3} {
    ::bira_delay_store_leaves $domain 200.0 60.0 BUFx2_ASAP7_75t_SL 14.5 12
  }
}
::bira_report_latency {core_clk axi_clk} {slow fast}

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the registers' mean clock arrival once the tree is built, so it is read
# again here before timing repair.
set ::clock_tree_built 1
source $::env(BIRA_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
