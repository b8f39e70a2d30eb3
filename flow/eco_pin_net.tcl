# Prints the net of one instance pin (ECO_PIN, as the router names it: instance/pin) of the ECO's
# global-route database, for flow/eco_route_rounds.sh.
read_db $::env(ECO_RESULTS)/6_1_eco_grt.odb
set block [ord::get_db_block]
set pin $::env(ECO_PIN)
set cut [string last / $pin]
set inst [$block findInst [string range $pin 0 [expr { $cut - 1 }]]]
if { $inst eq "NULL" } {
  error "eco pin net: no instance for $pin"
}
set iterm [$inst findITerm [string range $pin [expr { $cut + 1 }] end]]
if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
  error "eco pin net: no net on $pin"
}
puts "eco pin net: [[$iterm getNet] getName]"
