name,figure,value
hdr_deinterleaver,bench_capacity_pixels_per_cycle,4
hdr_deinterleaver,bench_first_beat_latency_cycles,7
hdr_deinterleaver,bench_ingress_mpixels_per_s,2801
hdr_deinterleaver,bench_short_latency_cycles,7
hdr_deinterleaver,cell_area_um2,19659.2
hdr_deinterleaver,core_area_um2,128703
hdr_deinterleaver,die_area_um2,131907
hdr_deinterleaver,excepted_endpoints,364
hdr_deinterleaver,exceptions,10
hdr_deinterleaver,hold_slack_ns,0.004666
hdr_deinterleaver,max_delays_ns,0.909
hdr_deinterleaver,period_ns,0.909
hdr_deinterleaver,power_mw,179.46
hdr_deinterleaver,setup_slack_ns,0.016819
hdr_deinterleaver,synth_cells,91566
hdr_deinterleaver,timed_endpoints,130808
hdr_deinterleaver,wire_length_um,2.1346e+06
hdr_deinterleaver_eco1,bench_capacity_pixels_per_cycle,4
hdr_deinterleaver_eco1,bench_first_beat_latency_cycles,7
hdr_deinterleaver_eco1,bench_ingress_mpixels_per_s,2801
hdr_deinterleaver_eco1,bench_short_latency_cycles,7
hdr_deinterleaver_eco1,cell_area_um2,19015.3
hdr_deinterleaver_eco1,core_area_um2,128703
hdr_deinterleaver_eco1,die_area_um2,131907
hdr_deinterleaver_eco1,excepted_endpoints,376
hdr_deinterleaver_eco1,exceptions,12
hdr_deinterleaver_eco1,hold_slack_ns,0.008934
hdr_deinterleaver_eco1,max_delays_ns,0.909
hdr_deinterleaver_eco1,period_ns,0.909
hdr_deinterleaver_eco1,power_mw,177.238
hdr_deinterleaver_eco1,setup_slack_ns,0.020784
hdr_deinterleaver_eco1,synth_cells,89742
hdr_deinterleaver_eco1,timed_endpoints,130398
hdr_deinterleaver_eco1,wire_length_um,2.12324e+06
hdr_deinterleaver_spares,bench_capacity_pixels_per_cycle,4
hdr_deinterleaver_spares,bench_first_beat_latency_cycles,7
hdr_deinterleaver_spares,bench_ingress_mpixels_per_s,2801
hdr_deinterleaver_spares,bench_short_latency_cycles,7
hdr_deinterleaver_spares,cell_area_um2,20133.6
hdr_deinterleaver_spares,core_area_um2,128703
hdr_deinterleaver_spares,die_area_um2,131907
hdr_deinterleaver_spares,excepted_endpoints,364
hdr_deinterleaver_spares,exceptions,10
hdr_deinterleaver_spares,hold_slack_ns,0.010334
hdr_deinterleaver_spares,max_delays_ns,0.909
hdr_deinterleaver_spares,period_ns,0.909
hdr_deinterleaver_spares,power_mw,178.584
hdr_deinterleaver_spares,setup_slack_ns,0.023753
hdr_deinterleaver_spares,synth_cells,93622
hdr_deinterleaver_spares,timed_endpoints,131446
hdr_deinterleaver_spares,wire_length_um,2.17048e+06
