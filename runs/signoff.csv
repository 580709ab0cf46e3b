name,figure,value
qmux,bench_bytes_per_cycle,42.181
qmux,bench_cycles,3686
qmux,bench_lane_bytes_per_cycle,14.06
qmux,cell_area_um2,13132.4
qmux,core_area_um2,46376.1
qmux,die_area_um2,48372.9
qmux,excepted_endpoints,436
qmux,exceptions,22
qmux,hold_slack_ns,0.002599
qmux,max_delays_ns,10.943
qmux,period_ns,0.943
qmux,power_mw,113.913
qmux,setup_slack_ns,0.017129
qmux,synth_cells,69086
qmux,timed_endpoints,81310
qmux,wire_length_um,671066
qmux_b1,bench_bytes_per_cycle,38.211
qmux_b1,bench_cycles,4069
qmux_b1,bench_lane_bytes_per_cycle,12.737
qmux_b1,cell_area_um2,13132.4
qmux_b1,core_area_um2,46376.1
qmux_b1,die_area_um2,48372.9
qmux_b1,excepted_endpoints,440
qmux_b1,exceptions,22
qmux_b1,hold_slack_ns,0.002624
qmux_b1,max_delays_ns,10.943
qmux_b1,period_ns,0.943
qmux_b1,power_mw,113.104
qmux_b1,setup_slack_ns,0.017076
qmux_b1,synth_cells,68856
qmux_b1,timed_endpoints,81312
qmux_b1,wire_length_um,672322
