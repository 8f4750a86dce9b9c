name,figure,value
qr_tile,bench_column_loop_cycles,53
qr_tile,bench_trailing_cycles,33509
qr_tile,cell_area_um2,4215.82
qr_tile,core_area_um2,19564.9
qr_tile,die_area_um2,20174.3
qr_tile,excepted_endpoints,0
qr_tile,exceptions,2
qr_tile,hold_slack_ns,0.006451
qr_tile,period_ns,1.176
qr_tile,power_mw,69.0733
qr_tile,setup_slack_ns,0.004478
qr_tile,synth_cells,27834
qr_tile,timed_endpoints,11838
qr_tile,wire_length_um,298956
