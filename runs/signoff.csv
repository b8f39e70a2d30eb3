name,figure,value
bira_tile,bench_clean_test_cycles,2580
bira_tile,bench_cycles,7485
bira_tile,bench_line_rate,1
bira_tile,cell_area_um2,13376.4
bira_tile,core_area_um2,35545.5
bira_tile,die_area_um2,36423.4
bira_tile,excepted_endpoints,0
bira_tile,exceptions,1
bira_tile,hold_slack_ns,0.00251
bira_tile,period_ns,1.176
bira_tile,power_mw,90.8414
bira_tile,setup_slack_ns,0.018019
bira_tile,synth_cells,87721
bira_tile,timed_endpoints,72389
bira_tile,wire_length_um,852575
