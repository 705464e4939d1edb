name,figure,value
credit_pacer,bench_descriptor_mhz,450
credit_pacer,bench_grant_gbps,882
credit_pacer,bench_lanes,4
credit_pacer,bench_recompute_cycles,2091
credit_pacer,cell_area_um2,8847.36
credit_pacer,core_area_um2,19482.6
credit_pacer,die_area_um2,20103
credit_pacer,excepted_endpoints,352
credit_pacer,exceptions,19
credit_pacer,hold_slack_ns,0.008537
credit_pacer,max_delays_ns,11.111
credit_pacer,period_ns,1.111
credit_pacer,power_mw,42.0366
credit_pacer,recompute_margin_cycles,21
credit_pacer,setup_slack_ns,0.006646
credit_pacer,synth_cells,41598
credit_pacer,timed_endpoints,33678
credit_pacer,wire_length_um,456923
credit_pacer-eco,bench_descriptor_mhz,450
credit_pacer-eco,bench_grant_gbps,882
credit_pacer-eco,bench_lanes,4
credit_pacer-eco,bench_recompute_cycles,2091
credit_pacer-eco,cell_area_um2,8832.77
credit_pacer-eco,core_area_um2,19482.6
credit_pacer-eco,die_area_um2,20103
credit_pacer-eco,excepted_endpoints,352
credit_pacer-eco,exceptions,19
credit_pacer-eco,hold_slack_ns,0.009315
credit_pacer-eco,max_delays_ns,11.111
credit_pacer-eco,period_ns,1.111
credit_pacer-eco,power_mw,58.6896
credit_pacer-eco,recompute_margin_cycles,21
credit_pacer-eco,setup_slack_ns,0.009636
credit_pacer-eco,synth_cells,41351
credit_pacer-eco,timed_endpoints,33610
credit_pacer-eco,wire_length_um,444924
