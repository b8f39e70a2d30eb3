# Copies a net's routed wire as special shapes and makes the net special, for the held route of
# flow/eco_functional_route.tcl.
# Decoder opcodes, as the odb wire decoder numbers them
array set ::op { PATH 0 JUNCTION 1 SHORT 2 VWIRE 3 POINT 4 POINT_EXT 5 VIA 6 TECH_VIA 7 RECT 8 ITERM 9 BTERM 10
  RULE 11 END 12 }
# A special box whose direction and width the router reads as they are: the router takes a special box
# as a centre line with a width, truncated at its ends when its shape type is not NONE, and guesses the
# direction of a box without one from the parity of its sides.
proc held_box { swire layer x1 y1 x2 y2 } {
  set dx [expr { $x2 - $x1 }]
  set dy [expr { $y2 - $y1 }]
  if { $dx <= 0 || $dy <= 0 } {
    error "eco hold: empty box $x1 $y1 $x2 $y2 on [$layer getName]"
  }
  # odb numbers the directions UNDEFINED 0, HORIZONTAL 1, VERTICAL 2
  if { $dy % 2 == 0 && ($dy <= $dx || $dx % 2) } {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE 1 $dy
  } elseif { $dx % 2 == 0 } {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE 2 $dx
  } else {
    error "eco hold: box $x1 $y1 $x2 $y2 on [$layer getName] has no even side for a centre line"
  }
}

proc segment_box { swire layer width a b } {
  lassign $a x1 y1 e1
  lassign $b x2 y2 e2
  if { $x1 == $x2 && $y1 == $y2 } {
    return 0
  }
  set half [expr { $width / 2 }]
  if { $y1 == $y2 } {
    if { $x1 > $x2 } {
      lassign [list $x2 $x1 $e2 $e1] x1 x2 e1 e2
    }
    held_box $swire $layer [expr { $x1 - $e1 }] [expr { $y1 - $half }] [expr { $x2 + $e2 }] [expr { $y1 + $half }]
  } else {
    if { $y1 > $y2 } {
      lassign [list $y2 $y1 $e2 $e1] y1 y2 e1 e2
    }
    held_box $swire $layer [expr { $x1 - $half }] [expr { $y1 - $e1 }] [expr { $x1 + $half }] [expr { $y2 + $e2 }]
  }
  return 1
}

proc hold_net { net } {
  global op
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes 0
  set previous ""
  set virtual 0
  set rule_width 0
  while { 1 } {
    set code [$decoder next]
    if { $code == $op(END) } {
      break
    }
    switch -- $code {
      0 - 1 - 2 {
        set previous ""
        set virtual 0
        set rule_width 0
      }
      3 {
        set previous ""
        set virtual 1
        set rule_width 0
      }
      4 - 5 {
        set layer [$decoder getLayer]
        set width [expr { $rule_width > 0 ? $rule_width : [$layer getWidth] }]
        if { $code == $op(POINT) } {
          lassign [$decoder getPoint] x y
          set point [list $x $y [expr { $width / 2 }]]
        } else {
          lassign [$decoder getPoint_ext] x y ext
          set point [list $x $y $ext]
        }
        if { $previous ne "" && !$virtual } {
          incr shapes [segment_box $swire $layer $width $previous $point]
        }
        set previous $point
        set virtual 0
      }
      6 - 7 {
        set via [expr { $code == $op(VIA) ? [$decoder getVia] : [$decoder getTechVia] }]
        lassign $previous x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
        incr shapes
        # the path goes on from the via on its other layer, with the extension of a new start
        set layer [$decoder getLayer]
        set width [expr { $rule_width > 0 ? $rule_width : [$layer getWidth] }]
        set previous [list $x $y [expr { $width / 2 }]]
      }
      8 {
        # the patch's offsets from the current point are the entry's data and its three operands
        set entry [$decoder getJunctionId]
        lassign [lmap k {0 1 2 3} { $wire getData [expr { $entry + $k }] }] dx1 dy1 dx2 dy2
        lassign $previous x y
        held_box $swire [$decoder getLayer] [expr { $x + $dx1 }] [expr { $y + $dy1 }] [expr { $x + $dx2 }] \
          [expr { $y + $dy2 }]
        incr shapes
      }
      11 {
        set rule_width [[$decoder getRule] getWidth]
      }
    }
  }
  # The router stops on a special net that still carries a regular wire or route guides ("Guide is not
  # connected to design", DRT-0218), so the wire is detached and the guides are kept aside for the route,
  # and both come back after it (release_net).
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  $wire detach
  $net setSpecial
  return [list $shapes $wire $guides]
}


# Undoes hold_net: the special copies go, the net becomes regular, and its own wire comes back.
proc release_net { net wire guides } {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}
