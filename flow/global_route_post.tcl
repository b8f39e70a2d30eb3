# GLOBAL ROUTE READINGS
# The figures that decide whether the tile is worth a detailed route, with global-route parasitics and the
# worse of the two corners: the slowest register clock pins, the data pins over their slew limit, and the
# worst slack.
set clock_slews {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  lappend clock_slews [list [get_full_name $pin] [expr { max([$vertex slew rise max], [$vertex slew fall max]) }]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $clock_slews] 0 9] {
  puts [format "grt reading: clock pin slew %.1f ps at %s" [sta::time_sta_ui [lindex $entry 1]] [lindex $entry 0]]
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
