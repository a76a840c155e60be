name,figure,value
descan_resampler,bench_frame_cycles,11019
descan_resampler,bench_lanes,6
descan_resampler,cell_area_um2,12575.5
descan_resampler,core_area_um2,42025.4
descan_resampler,die_area_um2,44259.7
descan_resampler,excepted_endpoints,3320
descan_resampler,exceptions,26
descan_resampler,frame_cycles_at_8_lanes,8264.25
descan_resampler,hold_slack_ns,0.006719
descan_resampler,max_delays_ns,15.7407
descan_resampler,period_ns,0.7407
descan_resampler,power_mw,166.833
descan_resampler,setup_slack_ns,0.022353
descan_resampler,synth_cells,63187
descan_resampler,timed_endpoints,62706
descan_resampler,wire_length_um,742580
descan_resampler_a1,bench_frame_cycles,11019
descan_resampler_a1,bench_lanes,6
descan_resampler_a1,cell_area_um2,12575.5
descan_resampler_a1,core_area_um2,42025.4
descan_resampler_a1,die_area_um2,44259.7
descan_resampler_a1,excepted_endpoints,3320
descan_resampler_a1,exceptions,26
descan_resampler_a1,frame_cycles_at_8_lanes,8264.25
descan_resampler_a1,hold_slack_ns,0.006719
descan_resampler_a1,max_delays_ns,15.7407
descan_resampler_a1,period_ns,0.7407
descan_resampler_a1,power_mw,166.834
descan_resampler_a1,setup_slack_ns,0.022352
descan_resampler_a1,synth_cells,62673
descan_resampler_a1,timed_endpoints,62706
descan_resampler_a1,wire_length_um,742765
descan_resampler_b1,bench_frame_cycles,11019
descan_resampler_b1,bench_lanes,6
descan_resampler_b1,cell_area_um2,12578
descan_resampler_b1,core_area_um2,42025.4
descan_resampler_b1,die_area_um2,44259.7
descan_resampler_b1,excepted_endpoints,3320
descan_resampler_b1,exceptions,26
descan_resampler_b1,frame_cycles_at_8_lanes,8264.25
descan_resampler_b1,hold_slack_ns,0.006718
descan_resampler_b1,max_delays_ns,15.7407
descan_resampler_b1,period_ns,0.7407
descan_resampler_b1,power_mw,166.977
descan_resampler_b1,setup_slack_ns,0.022352
descan_resampler_b1,synth_cells,62673
descan_resampler_b1,timed_endpoints,62706
descan_resampler_b1,wire_length_um,754448
descan_resampler_l4,bench_frame_cycles,16393
descan_resampler_l4,bench_lanes,4
descan_resampler_l4,cell_area_um2,10046.9
descan_resampler_l4,core_area_um2,37846.2
descan_resampler_l4,die_area_um2,39780.8
descan_resampler_l4,excepted_endpoints,3358
descan_resampler_l4,exceptions,26
descan_resampler_l4,frame_cycles_at_8_lanes,8196.5
descan_resampler_l4,hold_slack_ns,0.006673
descan_resampler_l4,max_delays_ns,15.7407
descan_resampler_l4,period_ns,0.7407
descan_resampler_l4,power_mw,94.7609
descan_resampler_l4,setup_slack_ns,0.024047
descan_resampler_l4,synth_cells,49157
descan_resampler_l4,timed_endpoints,55460
descan_resampler_l4,wire_length_um,614767
descan_resampler_revb,bench_frame_cycles,11019
descan_resampler_revb,bench_lanes,6
descan_resampler_revb,cell_area_um2,12578
descan_resampler_revb,core_area_um2,42025.4
descan_resampler_revb,die_area_um2,44259.7
descan_resampler_revb,excepted_endpoints,3320
descan_resampler_revb,exceptions,26
descan_resampler_revb,frame_cycles_at_8_lanes,8264.25
descan_resampler_revb,hold_slack_ns,0.006718
descan_resampler_revb,max_delays_ns,15.7407
descan_resampler_revb,period_ns,0.7407
descan_resampler_revb,power_mw,166.976
descan_resampler_revb,setup_slack_ns,0.022352
descan_resampler_revb,synth_cells,63187
descan_resampler_revb,timed_endpoints,62706
descan_resampler_revb,wire_length_um,754263
descan_resampler_revc,bench_frame_cycles,11019
descan_resampler_revc,bench_lanes,6
descan_resampler_revc,cell_area_um2,13104.3
descan_resampler_revc,core_area_um2,42025.4
descan_resampler_revc,die_area_um2,44259.7
descan_resampler_revc,excepted_endpoints,3498
descan_resampler_revc,exceptions,26
descan_resampler_revc,frame_cycles_at_8_lanes,8264.25
descan_resampler_revc,hold_slack_ns,0.006854
descan_resampler_revc,max_delays_ns,15.7407
descan_resampler_revc,period_ns,0.7407
descan_resampler_revc,power_mw,119.108
descan_resampler_revc,setup_slack_ns,0.018271
descan_resampler_revc,synth_cells,63961
descan_resampler_revc,timed_endpoints,64698
descan_resampler_revc,wire_length_um,762797
descan_resampler_revd,bench_frame_cycles,11019
descan_resampler_revd,bench_lanes,6
descan_resampler_revd,cell_area_um2,12846.5
descan_resampler_revd,core_area_um2,42025.4
descan_resampler_revd,die_area_um2,44259.7
descan_resampler_revd,excepted_endpoints,3498
descan_resampler_revd,exceptions,26
descan_resampler_revd,frame_cycles_at_8_lanes,8264.25
descan_resampler_revd,hold_slack_ns,0.005118
descan_resampler_revd,max_delays_ns,15.6666
descan_resampler_revd,period_ns,0.6666
descan_resampler_revd,power_mw,127.752
descan_resampler_revd,setup_slack_ns,0.014039
descan_resampler_revd,synth_cells,64416
descan_resampler_revd,timed_endpoints,64698
descan_resampler_revd,wire_length_um,811904
