name,figure,value
qmux,bench_bytes_per_cycle,42.181
qmux,bench_cycles,3686
qmux,bench_lane_bytes_per_cycle,14.06
qmux,cell_area_um2,12945.2
qmux,core_area_um2,46376.1
qmux,die_area_um2,48372.9
qmux,excepted_endpoints,428
qmux,exceptions,18
qmux,hold_slack_ns,-0.278145
qmux,max_delays_ns,10.943
qmux,period_ns,0.943
qmux,power_mw,113.588
qmux,setup_slack_ns,-0.415325
qmux,synth_cells,68400
qmux,timed_endpoints,79252
qmux,wire_length_um,697438
