name,figure,value
utrera_cbd,bench_cycles,6973
utrera_cbd,bench_latency_cycles,10
utrera_cbd,bench_weights_per_kcycle,16000
utrera_cbd,cell_area_um2,5398.17
utrera_cbd,core_area_um2,53263.4
utrera_cbd,die_area_um2,55786.6
utrera_cbd,die_aspect,3.95273
utrera_cbd,excepted_endpoints,3764
utrera_cbd,exceptions,9
utrera_cbd,hold_slack_ns,0.003647
utrera_cbd,max_delays_ns,16
utrera_cbd,period_ns,1
utrera_cbd,power_mw,103.598
utrera_cbd,setup_slack_ns,0.030266
utrera_cbd,synth_cells,27745
utrera_cbd,timed_endpoints,33518
utrera_cbd,wire_length_um,455145
