name,figure,value
qr_tile,bench_column_loop_cycles,53
qr_tile,bench_trailing_cycles,33509
qr_tile,cell_area_um2,3930.46
qr_tile,core_area_um2,19564.9
qr_tile,die_area_um2,20174.3
qr_tile,excepted_endpoints,0
qr_tile,exceptions,2
qr_tile,hold_slack_ns,0.011807
qr_tile,period_ns,1.176
qr_tile,power_mw,69.0618
qr_tile,setup_slack_ns,0.015697
qr_tile,synth_cells,27720
qr_tile,timed_endpoints,11838
qr_tile,wire_length_um,274668
turriff_qr,bench_column_loop_cycles,53
turriff_qr,bench_trailing_cycles,33509
turriff_qr,cell_area_um2,8330.01
turriff_qr,core_area_um2,194987
turriff_qr,die_area_um2,197022
turriff_qr,excepted_endpoints,0
turriff_qr,exceptions,2
turriff_qr,hold_slack_ns,0.003266
turriff_qr,period_ns,1.176
turriff_qr,power_mw,560.738
turriff_qr,setup_slack_ns,0.004721
turriff_qr,synth_cells,52470
turriff_qr,timed_endpoints,23808
turriff_qr,wire_length_um,542773
