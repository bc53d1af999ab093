name,figure,value
d2d_rx,bench_line_pixels_per_cycle,16
d2d_rx,bench_release_latency_cycles,7
d2d_rx,bench_sustained_pixels_per_cycle,15.02
d2d_rx,cell_area_um2,450111
d2d_rx,core_area_um2,6.94489e+06
d2d_rx,die_area_um2,6.98608e+06
d2d_rx,excepted_endpoints,7016
d2d_rx,exceptions,14
d2d_rx,hold_slack_ns,0.123726
d2d_rx,max_delays_ns,6.666
d2d_rx,multicycles,3
d2d_rx,period_ns,6.666
d2d_rx,power_mw,253.133
d2d_rx,setup_slack_ns,0.388273
d2d_rx,synth_cells,16796
d2d_rx,timed_endpoints,28615
d2d_rx,wire_length_um,2.65572e+06
d2d_rx_eco,bench_line_pixels_per_cycle,16
d2d_rx_eco,bench_release_latency_cycles,7
d2d_rx_eco,bench_sustained_pixels_per_cycle,14.93
d2d_rx_eco,cell_area_um2,373402
d2d_rx_eco,core_area_um2,6.94489e+06
d2d_rx_eco,die_area_um2,6.98608e+06
d2d_rx_eco,excepted_endpoints,6850
d2d_rx_eco,exceptions,12
d2d_rx_eco,hold_slack_ns,0.097035
d2d_rx_eco,max_delays_ns,6.666
d2d_rx_eco,period_ns,6.666
d2d_rx_eco,power_mw,242.175
d2d_rx_eco,setup_slack_ns,0.204619
d2d_rx_eco,synth_cells,12897
d2d_rx_eco,timed_endpoints,27009
d2d_rx_eco,wire_length_um,2.42976e+06
d2d_stripe,bench_line_pixels_per_cycle,16
d2d_stripe,bench_release_latency_cycles,7
d2d_stripe,bench_sustained_pixels_per_cycle,15.02
d2d_stripe,cell_area_um2,904852
d2d_stripe,core_area_um2,1.47479e+06
d2d_stripe,die_area_um2,1.48557e+06
d2d_stripe,excepted_endpoints,25466
d2d_stripe,exceptions,12
d2d_stripe,hold_slack_ns,0.09761
d2d_stripe,max_delays_ns,6.666
d2d_stripe,period_ns,6.666
d2d_stripe,power_mw,54.1656
d2d_stripe,setup_slack_ns,0.091409
d2d_stripe,synth_cells,28551
d2d_stripe,timed_endpoints,66412
d2d_stripe,wire_length_um,2.11073e+06
d2d_stripe_eco,bench_line_pixels_per_cycle,16
d2d_stripe_eco,bench_release_latency_cycles,7
d2d_stripe_eco,bench_sustained_pixels_per_cycle,14.93
d2d_stripe_eco,cell_area_um2,889744
d2d_stripe_eco,core_area_um2,1.47479e+06
d2d_stripe_eco,die_area_um2,1.48557e+06
d2d_stripe_eco,excepted_endpoints,25418
d2d_stripe_eco,exceptions,12
d2d_stripe_eco,hold_slack_ns,0.033173
d2d_stripe_eco,max_delays_ns,6.666
d2d_stripe_eco,period_ns,6.666
d2d_stripe_eco,power_mw,52.4374
d2d_stripe_eco,setup_slack_ns,0.111188
d2d_stripe_eco,synth_cells,28174
d2d_stripe_eco,timed_endpoints,66244
d2d_stripe_eco,wire_length_um,2.05408e+06
