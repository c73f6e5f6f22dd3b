name,figure,value
sundew_omb,bench_egress_gbps,35.2
sundew_omb,bench_ingress_gbps,35.2
sundew_omb,cell_area_um2,9563.46
sundew_omb,core_area_um2,20441.8
sundew_omb,die_area_um2,21077.2
sundew_omb,excepted_endpoints,27734
sundew_omb,exceptions,12
sundew_omb,hold_slack_ns,0.005905
sundew_omb,max_delays_ns,3.409
sundew_omb,period_ns,0.909
sundew_omb,power_mw,29.5799
sundew_omb,setup_slack_ns,0.034613
sundew_omb,synth_cells,50654
sundew_omb,timed_endpoints,58674
sundew_omb,wire_length_um,459383
sundew_omb_1200,bench_egress_gbps,38.42
sundew_omb_1200,bench_ingress_gbps,38.42
sundew_omb_1200,cell_area_um2,9554.49
sundew_omb_1200,core_area_um2,20441.8
sundew_omb_1200,die_area_um2,21077.2
sundew_omb_1200,excepted_endpoints,27762
sundew_omb_1200,exceptions,12
sundew_omb_1200,hold_slack_ns,0.013404
sundew_omb_1200,max_delays_ns,3.333
sundew_omb_1200,period_ns,0.833
sundew_omb_1200,power_mw,32.9692
sundew_omb_1200,setup_slack_ns,0.037546
sundew_omb_1200,synth_cells,48201
sundew_omb_1200,timed_endpoints,58736
sundew_omb_1200,wire_length_um,471449
sundew_omb_eco1,bench_egress_gbps,35.2
sundew_omb_eco1,bench_ingress_gbps,35.2
sundew_omb_eco1,cell_area_um2,9829.37
sundew_omb_eco1,core_area_um2,20441.8
sundew_omb_eco1,die_area_um2,21077.2
sundew_omb_eco1,excepted_endpoints,27766
sundew_omb_eco1,exceptions,12
sundew_omb_eco1,hold_slack_ns,0.01199
sundew_omb_eco1,max_delays_ns,3.409
sundew_omb_eco1,period_ns,0.909
sundew_omb_eco1,power_mw,29.8574
sundew_omb_eco1,setup_slack_ns,0.028707
sundew_omb_eco1,synth_cells,50716
sundew_omb_eco1,timed_endpoints,58738
sundew_omb_eco1,wire_length_um,473685
