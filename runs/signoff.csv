name,figure,value
hdr_deinterleaver,bench_capacity_pixels_per_cycle,4
hdr_deinterleaver,bench_first_beat_latency_cycles,7
hdr_deinterleaver,bench_ingress_mpixels_per_s,2801
hdr_deinterleaver,bench_short_latency_cycles,7
hdr_deinterleaver,cell_area_um2,18996.6
hdr_deinterleaver,core_area_um2,128703
hdr_deinterleaver,die_area_um2,131907
hdr_deinterleaver,excepted_endpoints,376
hdr_deinterleaver,exceptions,12
hdr_deinterleaver,hold_slack_ns,0.008749
hdr_deinterleaver,max_delays_ns,0.909
hdr_deinterleaver,period_ns,0.909
hdr_deinterleaver,power_mw,177.176
hdr_deinterleaver,setup_slack_ns,0.022697
hdr_deinterleaver,synth_cells,89547
hdr_deinterleaver,timed_endpoints,130378
hdr_deinterleaver,wire_length_um,2.11136e+06
