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
