name,figure,value
shaula_acq,bench_latency_cycles,2056
shaula_acq,bench_samples_per_cycle,1
shaula_acq,cell_area_um2,1.03012e+06
shaula_acq,core_area_um2,5.2827e+06
shaula_acq,die_area_um2,5.38238e+06
shaula_acq,excepted_endpoints,80
shaula_acq,exceptions,22
shaula_acq,hold_slack_ns,0.052469
shaula_acq,latency_spread_cycles,0
shaula_acq,max_delays_ns,12
shaula_acq,period_ns,12
shaula_acq,power_mw,133.106
shaula_acq,setup_slack_ns,1.98883
shaula_acq,synth_cells,100887
shaula_acq,timed_endpoints,93561
shaula_acq,wire_length_um,4.16303e+06
shaula_acq-faded,bench_latency_cycles,2056
shaula_acq-faded,bench_samples_per_cycle,1
shaula_acq-faded,cell_area_um2,973466
shaula_acq-faded,core_area_um2,5.2827e+06
shaula_acq-faded,die_area_um2,5.38238e+06
shaula_acq-faded,excepted_endpoints,82
shaula_acq-faded,exceptions,22
shaula_acq-faded,hold_slack_ns,0.054273
shaula_acq-faded,latency_spread_cycles,0
shaula_acq-faded,max_delays_ns,12
shaula_acq-faded,period_ns,12
shaula_acq-faded,power_mw,183.669
shaula_acq-faded,setup_slack_ns,0.123081
shaula_acq-faded,synth_cells,94518
shaula_acq-faded,timed_endpoints,91258
shaula_acq-faded,wire_length_um,3.76992e+06
shaula_acq_100mhz,bench_latency_cycles,2056
shaula_acq_100mhz,bench_samples_per_cycle,1
shaula_acq_100mhz,cell_area_um2,1.03012e+06
shaula_acq_100mhz,core_area_um2,5.2827e+06
shaula_acq_100mhz,die_area_um2,5.38238e+06
shaula_acq_100mhz,excepted_endpoints,80
shaula_acq_100mhz,exceptions,22
shaula_acq_100mhz,hold_slack_ns,0.052469
shaula_acq_100mhz,latency_spread_cycles,0
shaula_acq_100mhz,max_delays_ns,10
shaula_acq_100mhz,period_ns,10
shaula_acq_100mhz,power_mw,159.666
shaula_acq_100mhz,setup_slack_ns,0.048828
shaula_acq_100mhz,synth_cells,100887
shaula_acq_100mhz,timed_endpoints,93561
shaula_acq_100mhz,wire_length_um,4.16303e+06
