name,figure,value
shaula_acq,bench_latency_cycles,2056
shaula_acq,bench_samples_per_cycle,1
shaula_acq,cell_area_um2,968672
shaula_acq,core_area_um2,5.2827e+06
shaula_acq,die_area_um2,5.38238e+06
shaula_acq,excepted_endpoints,132
shaula_acq,exceptions,22
shaula_acq,hold_slack_ns,0.054414
shaula_acq,latency_spread_cycles,0
shaula_acq,max_delays_ns,12
shaula_acq,period_ns,12
shaula_acq,power_mw,182.051
shaula_acq,setup_slack_ns,0.077617
shaula_acq,synth_cells,95015
shaula_acq,timed_endpoints,89915
shaula_acq,wire_length_um,3.81615e+06
