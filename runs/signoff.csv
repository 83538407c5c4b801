name,figure,value
shaula_acq,bench_latency_cycles,2056
shaula_acq,bench_samples_per_cycle,1
shaula_acq,cell_area_um2,962696
shaula_acq,core_area_um2,5.2827e+06
shaula_acq,die_area_um2,5.38238e+06
shaula_acq,excepted_endpoints,86
shaula_acq,exceptions,22
shaula_acq,hold_slack_ns,0.078274
shaula_acq,latency_spread_cycles,0
shaula_acq,max_delays_ns,12
shaula_acq,period_ns,12
shaula_acq,power_mw,181.191
shaula_acq,setup_slack_ns,0.155004
shaula_acq,synth_cells,94790
shaula_acq,timed_endpoints,89820
shaula_acq,wire_length_um,3.79255e+06
