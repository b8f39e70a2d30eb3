# Functional mode without port drivers, for the timing views
set mode func
set port_drivers 0
source constraints/bira_tile.sdc
