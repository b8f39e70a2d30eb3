proc note { text } {
  puts "check_handoff: $text"
}

proc finish { verdict message } {
  note "$verdict $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

# Runs the commands with their output kept in the log, fails on every WARNING or ERROR line that no
# pattern of expected lists, and returns the expected ones.
proc run_clean { label expected commands } {
  utl::teeStringBegin
  set failed [catch { uplevel 1 $commands } result]
  set text [utl::teeStringEnd]
  if { $failed } {
    finish FAIL "$label: $result"
  }
  set problems {}
  set known {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\[(WARNING|ERROR)} $line] } {
      continue
    }
    set matched 0
    foreach pattern $expected {
      if { [regexp $pattern $line] } {
        set matched 1
      }
    }
    if { $matched } {
      lappend known $line
    } else {
      lappend problems $line
    }
  }
  if { [llength $problems] } {
    finish FAIL "$label: [llength $problems] warnings, first [lindex $problems 0]"
  }
  return $known
}

set folder $::env(HANDOFF_DIR)
set design bira_tile
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

switch -- $::env(HANDOFF_CHECK) {
  liberty {
    # TIMING MODELS
    # Each corner's model is read back, and a few arcs are taken from its text: the clock-to-output delay
    # at the smallest load and the setup and hold margins of one router input.
    set arcs {
      {rtr_rdata[0] clk rising_edge cell_rise(template_1)}
      {axi_rdata[0] aclk rising_edge cell_rise(template_1)}
      {rtr_wdata[0] clk setup_rising rise_constraint(scalar)}
      {rtr_wdata[0] clk hold_rising rise_constraint(scalar)}
    }
    set corners {SS TT FF}
    foreach corner $corners {
      set file $folder/${design}_$corner.lib
      run_clean "read_liberty $file" {} { read_liberty $file }
      if { [llength [get_lib_cells ${design}_$corner/$design]] != 1 } {
        finish FAIL "$file holds no cell $design"
      }
      set channel [open $file]
      set text [read $channel]
      close $channel
      foreach arc $arcs {
        lassign $arc pin clock type table
        set start [string first "pin(\"$pin\")" $text]
        set end [string first "pin(\"" $text [expr { $start + 1 }]]
        set body [string range $text $start [expr { $end < 0 ? "end" : $end }]]
        set pattern "related_pin : \"$clock\";\\s*timing_type : $type;\\s*[string map {( \\( ) \\)} $table]\\s*.\\s*"
        append pattern {(?:index_1\([^)]*\);\s*)?values\("([-0-9.eE+]+)}
        if { $start < 0 || ![regexp $pattern $body -> value] } {
          finish FAIL "$file: no $type arc from $clock at $pin"
        }
        dict set values $arc $corner $value
      }
    }
    foreach arc $arcs {
      lassign $arc pin clock type
      set line [format "%-14s %-5s %-13s" $pin $clock $type]
      foreach corner $corners {
        append line [format " %s %7.1f ps" $corner [dict get $values $arc $corner]]
      }
      note $line
    }

    # A slower corner must give a longer clock-to-output delay, and none may reach the core period.
    foreach arc [lrange $arcs 0 1] {
      lassign [lmap corner $corners { dict get $values $arc $corner }] slow typical fast
      if { !($slow > $typical && $typical > $fast && $fast > 0 && $slow < 1176) } {
        finish FAIL "clock-to-output at [lindex $arc 0]: SS $slow, TT $typical, FF $fast ps"
      }
    }
    finish PASS "the SS, TT and FF models read back, and clock-to-output falls from SS to TT to FF"
  }

  netlist {
    # NETLIST
    # The RVT buffers are the SDC's port drivers and have no LEF here (ORD-2056). The power-aware netlist
    # also holds fillers, decaps and taps, which have no Liberty (ORD-2011), and supply connections to the
    # SRAMs, whose Liberty has no supply pins (STA-0201).
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef $platform/lef/fakeram7_256x3{2,4}.lef] {
      read_lef $lef
    }
    set libraries [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*]
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    lappend libraries {*}[glob $platform/lib/NLDM/fakeram7_256x3{2,4}.lib]
    foreach library $libraries {
      read_liberty $library
    }
    set netlist $folder/$::env(HANDOFF_NETLIST)
    set power [expr { [info exists ::env(HANDOFF_POWER)] && $::env(HANDOFF_POWER) }]
    set expected {ORD-2056}
    if { $power } {
      lappend expected {ORD-2011\] LEF master (DECAP|FILLER|TAPCELL)\w+ has no liberty cell} \
        {STA-0201\] .*/u_macro +port (VDD|VSS) not found}
    }
    set known [run_clean "link $netlist" $expected {
      read_verilog $netlist
      link_design $design
    }]
    set block [ord::get_db_block]
    note "$netlist: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
      [llength [$block getBTerms]] ports"

    # Every cell other than an SRAM must have its supply pins on VDD and VSS. The reader warns once for
    # each supply connection of an SRAM, so those are counted instead.
    if { $power } {
      set open 0
      set macros 0
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] } {
          incr macros
          continue
        }
        foreach pin [$inst getITerms] {
          if { [[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL" } {
            incr open
          }
        }
      }
      set macro_supplies [llength [lsearch -all -regexp $known {STA-0201}]]
      note "$netlist: $open open supply pins on cells, $macro_supplies supply connections on $macros SRAMs"
      if { $open || $macro_supplies != 2 * $macros || [$block findBTerm VDD] eq "NULL"
        || [$block findBTerm VSS] eq "NULL" } {
        finish FAIL "$netlist: supplies not connected as expected, or no VDD or VSS port"
      }
    }

    # ABSTRACT
    # The abstract must carry the netlist's ports as its signal pins, VDD and VSS, and obstructions.
    if { [info exists ::env(HANDOFF_LEF)] } {
      set lef $::env(HANDOFF_LEF)
      run_clean "read_lef $lef" {} { read_lef -library $folder/$lef }
      set master [[[ord::get_db] findLib [file rootname $lef]] findMaster $design]
      if { $master eq "NULL" } {
        finish FAIL "$lef holds no macro $design"
      }
      set signals {}
      set supplies {}
      foreach terminal [$master getMTerms] {
        if { [$terminal getSigType] in {POWER GROUND} } {
          set layers {}
          foreach pin [$terminal getMPins] {
            foreach box [$pin getGeometry] {
              lappend layers [[$box getTechLayer] getName]
            }
          }
          lappend supplies "[$terminal getName] on [lsort -unique $layers]"
        } else {
          lappend signals [$terminal getName]
        }
      }
      set ports [lmap port [$block getBTerms] {
        if { [$port getSigType] in {POWER GROUND} } {
          continue
        }
        $port getName
      }]
      set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
      note [format "%s: %.3f x %.3f um, %d signal pins, %s, obstructions on %s" $lef \
        [expr { [$master getWidth] / 1000.0 }] [expr { [$master getHeight] / 1000.0 }] [llength $signals] \
        [join $supplies ", "] [join $obstructed " "]]
      if { [lsort $signals] ne [lsort $ports] } {
        finish FAIL "$lef: its [llength $signals] signal pins differ from the [llength $ports] ports"
      }
      if { [llength $supplies] != 2 || "M1" ni $obstructed } {
        finish FAIL "$lef: expected VDD, VSS and obstructions"
      }
    }

    # PARASITICS
    # Drivers without a load need no parasitics: the outputs of the tree's dummy clock loads and the unread
    # AXI inputs. Every other driver must be annotated.
    if { [info exists ::env(HANDOFF_SPEF)] } {
      run_clean "read_spef" {} { read_spef $folder/$::env(HANDOFF_SPEF) }
      sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
      if { ![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)} \
        $annotation -> missing missing_list partial partial_list] } {
        finish FAIL "no parasitic annotation report"
      }
      set unloaded 0
      set loaded {}
      # The names keep their escapes, so they are split on white space, not read as Tcl lists.
      foreach name [regexp -all -inline {\S+} "$missing_list $partial_list"] {
        set pin [get_pins -quiet $name]
        set port [$block findBTerm $name]
        if { $pin ne "" } {
          set net [get_nets -quiet -of_objects $pin]
          set loads [expr { $net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] }]
        } elseif { $port ne "NULL" && [$port getNet] ne "NULL" } {
          set loads [[$port getNet] getITermCount]
        } else {
          finish FAIL "unannotated driver $name not found"
        }
        if { $loads == 0 } {
          incr unloaded
        } else {
          lappend loaded $name
        }
      }
      note "$::env(HANDOFF_SPEF): $missing unannotated and $partial partially annotated drivers,\
        $unloaded of them without a load"
      if { [llength $loaded] } {
        finish FAIL "[llength $loaded] drivers with a load lack parasitics, first [lindex $loaded 0]"
      }
    }

    # CONSTRAINTS
    # Slack at SS, to compare with sign-off
    if { [info exists ::env(HANDOFF_SDC)] } {
      run_clean "read_sdc" {} { read_sdc $folder/$::env(HANDOFF_SDC) }
      note [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps at SS" $::env(HANDOFF_SDC) \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    set views [lmap name {HANDOFF_LEF HANDOFF_SPEF HANDOFF_SDC} {
      if { ![info exists ::env($name)] } {
        continue
      }
      set ::env($name)
    }]
    finish PASS "$netlist links[expr { [llength $views] ? " and reads [join $views {, }] cleanly" : "" }]"
  }

  default {
    finish FAIL "unknown check '$::env(HANDOFF_CHECK)'"
  }
}
