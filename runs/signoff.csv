name,figure,value
duffel_mcs,bench_accept_gbps,54.422
duffel_mcs,bench_idle_latency_cycles,5
duffel_mcs,bench_notice_lost,0
duffel_mcs,bench_stall_cycles,0
duffel_mcs,cell_area_um2,12098.2
duffel_mcs,core_area_um2,31704.1
duffel_mcs,die_area_um2,33284.1
duffel_mcs,excepted_endpoints,724
duffel_mcs,exceptions,22
duffel_mcs,hold_slack_ns,0.001813
duffel_mcs,max_delays_ns,1.176
duffel_mcs,period_ns,1.176
duffel_mcs,power_mw,119.044
duffel_mcs,setup_slack_ns,0.003809
duffel_mcs,synth_cells,74293
duffel_mcs,timed_endpoints,55300
duffel_mcs,wire_length_um,674617
