name,figure,value
utrera_cbd,bench_cycles,6973
utrera_cbd,bench_latency_cycles,10
utrera_cbd,bench_weights_per_kcycle,16000
utrera_cbd,cell_area_um2,5494.79
utrera_cbd,core_area_um2,53263.4
utrera_cbd,die_area_um2,55786.6
utrera_cbd,die_aspect,3.95273
utrera_cbd,excepted_endpoints,3800
utrera_cbd,exceptions,9
utrera_cbd,hold_slack_ns,0.002003
utrera_cbd,max_delays_ns,16
utrera_cbd,period_ns,1
utrera_cbd,power_mw,103.521
utrera_cbd,setup_slack_ns,0.039416
utrera_cbd,synth_cells,27161
utrera_cbd,timed_endpoints,33544
utrera_cbd,wire_length_um,463377
utrera_cbd_final,bench_cycles,6973
utrera_cbd_final,bench_latency_cycles,11
utrera_cbd_final,bench_weights_per_kcycle,16000
utrera_cbd_final,cell_area_um2,6179.15
utrera_cbd_final,core_area_um2,53263.4
utrera_cbd_final,die_area_um2,55786.6
utrera_cbd_final,die_aspect,3.95273
utrera_cbd_final,excepted_endpoints,3812
utrera_cbd_final,exceptions,9
utrera_cbd_final,hold_slack_ns,0.004038
utrera_cbd_final,max_delays_ns,16
utrera_cbd_final,period_ns,1
utrera_cbd_final,power_mw,82.7254
utrera_cbd_final,setup_slack_ns,0.036242
utrera_cbd_final,synth_cells,30231
utrera_cbd_final,timed_endpoints,36654
utrera_cbd_final,wire_length_um,494251
utrera_cbd_final_1g2,bench_cycles,7058
utrera_cbd_final_1g2,bench_latency_cycles,11
utrera_cbd_final_1g2,bench_weights_per_kcycle,16000
utrera_cbd_final_1g2,cell_area_um2,6440.9
utrera_cbd_final_1g2,core_area_um2,53263.4
utrera_cbd_final_1g2,die_area_um2,55786.6
utrera_cbd_final_1g2,die_aspect,3.95273
utrera_cbd_final_1g2,excepted_endpoints,3812
utrera_cbd_final_1g2,exceptions,9
utrera_cbd_final_1g2,hold_slack_ns,0.003811
utrera_cbd_final_1g2,max_delays_ns,16.833
utrera_cbd_final_1g2,period_ns,0.833
utrera_cbd_final_1g2,power_mw,98.9654
utrera_cbd_final_1g2,setup_slack_ns,0.020595
utrera_cbd_final_1g2,synth_cells,31601
utrera_cbd_final_1g2,timed_endpoints,37678
utrera_cbd_final_1g2,wire_length_um,504839
utrera_cbd_final_1l,bench_cycles,9973
utrera_cbd_final_1l,bench_latency_cycles,12
utrera_cbd_final_1l,bench_weights_per_kcycle,8000
utrera_cbd_final_1l,cell_area_um2,3795.04
utrera_cbd_final_1l,core_area_um2,39275
utrera_cbd_final_1l,die_area_um2,41430.5
utrera_cbd_final_1l,die_aspect,3.85417
utrera_cbd_final_1l,excepted_endpoints,3772
utrera_cbd_final_1l,exceptions,9
utrera_cbd_final_1l,hold_slack_ns,0.000828
utrera_cbd_final_1l,max_delays_ns,16
utrera_cbd_final_1l,period_ns,1
utrera_cbd_final_1l,power_mw,57.8273
utrera_cbd_final_1l,setup_slack_ns,0.038259
utrera_cbd_final_1l,synth_cells,18782
utrera_cbd_final_1l,timed_endpoints,24086
utrera_cbd_final_1l,wire_length_um,361091
