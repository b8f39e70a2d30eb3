# REPAIR MARGINS AT GLOBAL ROUTE
# Extraction of the routed tile put up to 1.65 times the global-route estimate on the slew of long nets
# behind weak drivers (an INVx1 across 95 um, a scan flop across 64 um), and 32 pins passed 320 ps at SS.
# Slew repair here aims 40% under the limit to cover that. Setup repair keeps 25 ps in hand, because the
# analyzer's select fan-out met setup by 2 ps at global route and missed by 10.6 ps once extracted.
set ::env(SLEW_MARGIN) 40
set ::env(SETUP_SLACK_MARGIN) 25
