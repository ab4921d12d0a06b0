name,figure,value
senlis_ifmux,bench_composite_interval_cycles,5
senlis_ifmux,bench_dl_interval_cycles,20
senlis_ifmux,bench_dl_latency_cycles,213.5
senlis_ifmux,bench_latency_spread_cycles,0
senlis_ifmux,bench_stall_cycles,0
senlis_ifmux,bench_ul_interval_cycles,20
senlis_ifmux,bench_ul_latency_cycles,141.5
senlis_ifmux,cell_area_um2,1.15135e+06
senlis_ifmux,core_area_um2,6.2946e+06
senlis_ifmux,core_aspect_ratio,1.25004
senlis_ifmux,die_area_um2,6.4015e+06
senlis_ifmux,excepted_endpoints,14330
senlis_ifmux,exceptions,7
senlis_ifmux,hold_slack_ns,0.062969
senlis_ifmux,max_delays_ns,63.02
senlis_ifmux,period_ns,13.02
senlis_ifmux,power_mw,149.007
senlis_ifmux,setup_slack_ns,0.231026
senlis_ifmux,synth_cells,118112
senlis_ifmux,timed_endpoints,51753
senlis_ifmux,wire_length_um,5.04204e+06
