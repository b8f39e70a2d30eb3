# CLOCK ROOT DELAY
# The aclk tree drives 112 flops and comes out far shorter than the core_clk tree, while every path between
# the two clocks is timed as synchronous. A chain of cells at the aclk pin brings its mean arrival up to the
# core_clk mean, so that neither direction loses the difference.
proc ::bira_delay_clock_root { port_name masters target_clock delayed_clock corner limit } {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set box [$port getBBox]
  set x [expr { [$box xMin] - 2000 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set target [mean_clock_arrival $target_clock $corner]
  set arrival [mean_clock_arrival $delayed_clock $corner]
  puts [format "clock balance: %s mean %.1f, %s mean %.1f" $target_clock $target $delayed_clock $arrival]

  # Delay cells take the bulk without passing the target, and the last master trims the rest to within half
  # of its own step.
  set count 0
  set last [lindex $masters end]
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } {
      error "bira_delay_clock_root: no master $master_name"
    }
    set step 0.0
    set share [expr { $master_name eq $last ? 0.5 : 1.0 }]
    while { $target - $arrival > $share * $step && $target > $arrival } {
      if { $count >= $limit } {
        error "bira_delay_clock_root: $limit cells did not reach the $target_clock mean"
      }
      ::bira_delay_step $block $port_name $net $master $count $x $y
      incr count
      estimate_parasitics -placement
      set before $arrival
      set arrival [mean_clock_arrival $delayed_clock $corner]
      set step [expr { $arrival - $before }]
      puts [format "clock balance: %s adds %.1f, %s mean %.1f" $master_name $step $delayed_clock $arrival]
    }
  }
  puts [format "clock balance: %d cells, %s mean %.1f against %.1f" $count $delayed_clock $arrival $target]
  return $count
}

proc ::bira_drive_pin { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return ""
}

# Each step moves the pin's loads behind one more cell.
proc ::bira_delay_step { block port_name net master count x y } {
  set loads [$net getITerms]
  set name "${port_name}_delay_$count"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
}

# LATENCY SUMMARY
proc ::bira_report_latency { clocks corners } {
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner $corners {
      set mean [dict get $means $corner]
      set low $mean
      set high $mean
      set far 0
      dict for {pin times} $pins {
        set time [dict get $times $corner]
        set low [expr { min($low, $time) }]
        set high [expr { max($high, $time) }]
        if { abs($time - $mean) > 0.05 * [[sta::find_clock $clock] period] } {
          incr far
        }
      }
      puts [format "clock latency: %s at %s, %d registers, mean %.1f, from %.1f to %.1f, %d beyond 5%% of the period" \
        $clock $corner [dict size $pins] [sta::time_sta_ui $mean] [sta::time_sta_ui $low] [sta::time_sta_ui $high] $far]
    }
  }
}

# GATED BRANCHES
# Mean arrival of the registers whose names start with prefix, at one corner
proc ::bira_mean_arrival_of { clock prefix corner } {
  lassign [::clock_arrival::measure $clock] name pins means
  set sum 0.0
  set count 0
  dict for {pin times} $pins {
    # Names may carry escaped brackets.
    if { [string first $prefix [string map {\\ ""} [sta::get_full_name $pin]]] == 0 && [dict exists $times $corner] } {
      set sum [expr { $sum + [dict get $times $corner] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "bira_mean_arrival_of: no register of $clock starts with $prefix"
  }
  return [list [sta::time_sta_ui [expr { $sum / $count }]] $count]
}

# The tree builder balances a gated branch against the ungated tree only coarsely. Cells after the gate's
# output delay its branch until the mean arrival of the registers named by prefix reaches that of the
# registers named by target_prefix, to within half of the last cell's step. Returns the number of cells.
proc ::bira_delay_gated_branch { gate_name prefix target_prefix master_name clock corner limit } {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if { $gate eq "NULL" } {
    error "bira_delay_gated_branch: no instance $gate_name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "bira_delay_gated_branch: no master $master_name"
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  lassign [$gate getLocation] x y
  lassign [::bira_mean_arrival_of $clock $prefix $corner] arrival registers
  lassign [::bira_mean_arrival_of $clock $target_prefix $corner] target target_registers
  puts [format "clock balance: %s, %d registers at mean %.1f, %d of %s at mean %.1f" $gate_name $registers \
    $arrival $target_registers $target_prefix $target]
  set count 0
  set step 0.0
  while { $target - $arrival > 0.5 * $step } {
    if { $count >= $limit } {
      error "bira_delay_gated_branch: $limit cells did not bring $prefix to the mean of $target_prefix"
    }
    set name "[string map {\\ "" / _ . _ [ _ ] _} $gate_name]_delay_$count"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach load [$net getITerms] {
      if { $load ne $output } {
        $load disconnect
        $load connect $branch
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $branch
    set net $branch
    set output [$inst findITerm Y]
    incr count
    estimate_parasitics -placement
    set before $arrival
    lassign [::bira_mean_arrival_of $clock $prefix $corner] arrival registers
    lassign [::bira_mean_arrival_of $clock $target_prefix $corner] target target_registers
    set step [expr { $arrival - $before }]
    puts [format "clock balance: %s adds %.1f, mean %.1f against %.1f" $master_name $step $arrival $target]
  }
  return $count
}

# STORE LEAVES
# Useful skew on single leaf nets of a store's gated tree: a leaf whose registers' worst setup slack at D
# is below goal, while the paths out of them keep more than margin, gets BUFx2 cells after its buffer, one
# for each step of delay that both allow, at most limit. Slacks are read on placement parasitics, once for
# the domain: the margin on the paths out of each leaf covers what the other leaves' delays take.
proc ::bira_delay_store_leaves { domain goal margin master_name step limit } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set pattern "clknet_leaf_*_g_domain\\\[$domain\\\].u_domain/store_clock"
  set leaves 0
  set cells 0
  foreach net [$block getNets] {
    if { ![string match $pattern [string map {\\ ""} [$net getName]]] } {
      continue
    }
    set driver [::bira_drive_pin $net]
    if { $driver eq "" } {
      continue
    }
    set in_slack 1e30
    set out_slack 1e30
    set registers 0
    foreach pin [$net getITerms] {
      if { $pin eq $driver || ![[[$pin getInst] getMaster] isSequential] } {
        continue
      }
      set name [[$pin getInst] getName]
      set d [get_pins -quiet "$name/D"]
      set q [get_pins -quiet "$name/QN"]
      if { [llength $d] != 1 || [llength $q] != 1 } {
        continue
      }
      incr registers
      set in_slack [expr { min($in_slack, [get_property $d slack_max]) }]
      set out_slack [expr { min($out_slack, [get_property $q slack_max]) }]
    }
    if { $registers == 0 || $in_slack >= $goal } {
      continue
    }
    set delay [expr { min($goal - $in_slack, $out_slack - $margin) }]
    set count [expr { min($limit, int(floor($delay / $step))) }]
    if { $count < 1 } {
      continue
    }
    set leaf_net $net
    set output $driver
    lassign [[$driver getInst] getLocation] x y
    set base_name "[string map {\\ "" / _ . _ [ _ ] _} [$net getName]]_skew"
    for { set i 0 } { $i < $count } { incr i } {
      set inst [odb::dbInst_create $block $master "${base_name}_$i"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${base_name}_${i}_net"]
      $branch setSigType CLOCK
      foreach load [$leaf_net getITerms] {
        if { $load ne $output } {
          $load disconnect
          $load connect $branch
        }
      }
      [$inst findITerm A] connect $leaf_net
      [$inst findITerm Y] connect $branch
      set leaf_net $branch
      set output [$inst findITerm Y]
    }
    incr leaves
    incr cells $count
    puts [format "clock skew: %s, %d registers, setup in %.1f out %.1f ps, %d cells" [$net getName] $registers \
      $in_slack $out_slack $count]
  }
  estimate_parasitics -placement
  puts "clock skew: domain $domain, $leaves leaves delayed with $cells cells"
}
