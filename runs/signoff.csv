name,figure,value
duffel_mcs,bench_accept_gbps,54.422
duffel_mcs,bench_idle_latency_cycles,5
duffel_mcs,bench_notice_lost,0
duffel_mcs,bench_stall_cycles,0
duffel_mcs,cell_area_um2,12231.7
duffel_mcs,core_area_um2,31704.1
duffel_mcs,die_area_um2,33284.1
duffel_mcs,excepted_endpoints,724
duffel_mcs,exceptions,22
duffel_mcs,hold_slack_ns,0.001676
duffel_mcs,max_delays_ns,1.176
duffel_mcs,period_ns,1.176
duffel_mcs,power_mw,78.6264
duffel_mcs,setup_slack_ns,0.06821
duffel_mcs,synth_cells,74667
duffel_mcs,timed_endpoints,55324
duffel_mcs,wire_length_um,676854
duffel_mcs_7200,bench_accept_gbps,57.606
duffel_mcs_7200,bench_idle_latency_cycles,5
duffel_mcs_7200,bench_notice_lost,0
duffel_mcs_7200,bench_stall_cycles,0
duffel_mcs_7200,cell_area_um2,12231.7
duffel_mcs_7200,core_area_um2,31704.1
duffel_mcs_7200,die_area_um2,33284.1
duffel_mcs_7200,excepted_endpoints,724
duffel_mcs_7200,exceptions,22
duffel_mcs_7200,hold_slack_ns,0.001676
duffel_mcs_7200,max_delays_ns,1.111
duffel_mcs_7200,period_ns,1.111
duffel_mcs_7200,power_mw,83.371
duffel_mcs_7200,setup_slack_ns,0.00321
duffel_mcs_7200,synth_cells,74667
duffel_mcs_7200,timed_endpoints,55324
duffel_mcs_7200,wire_length_um,676854
duffel_mcs_eco,bench_accept_gbps,54.422
duffel_mcs_eco,bench_idle_latency_cycles,5
duffel_mcs_eco,bench_notice_lost,0
duffel_mcs_eco,bench_stall_cycles,0
duffel_mcs_eco,cell_area_um2,12098.2
duffel_mcs_eco,core_area_um2,31704.1
duffel_mcs_eco,die_area_um2,33284.1
duffel_mcs_eco,excepted_endpoints,724
duffel_mcs_eco,exceptions,22
duffel_mcs_eco,hold_slack_ns,0.001643
duffel_mcs_eco,max_delays_ns,1.176
duffel_mcs_eco,period_ns,1.176
duffel_mcs_eco,power_mw,119.044
duffel_mcs_eco,setup_slack_ns,0.003545
duffel_mcs_eco,synth_cells,74098
duffel_mcs_eco,timed_endpoints,55300
duffel_mcs_eco,wire_length_um,675657
