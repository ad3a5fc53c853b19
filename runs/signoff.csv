name,figure,value
chn_slice,bench_frame_cycles,384
chn_slice,bench_lost_samples,0
chn_slice,cell_area_um2,311117
chn_slice,core_area_um2,1.29197e+06
chn_slice,die_area_um2,1.55049e+06
chn_slice,excepted_endpoints,0
chn_slice,exceptions,4
chn_slice,hold_slack_ns,0.060681
chn_slice,period_ns,8.695
chn_slice,power_mw,21.4778
chn_slice,setup_slack_ns,1.11979
chn_slice,synth_cells,17166
chn_slice,timed_endpoints,13940
chn_slice,wire_length_um,870910
chn_slice_130,bench_frame_cycles,384
chn_slice_130,bench_lost_samples,0
chn_slice_130,cell_area_um2,322437
chn_slice_130,core_area_um2,1.29197e+06
chn_slice_130,die_area_um2,1.55049e+06
chn_slice_130,excepted_endpoints,0
chn_slice_130,exceptions,4
chn_slice_130,hold_slack_ns,0.059451
chn_slice_130,period_ns,7.692
chn_slice_130,power_mw,24.9039
chn_slice_130,setup_slack_ns,0.58325
chn_slice_130,synth_cells,17388
chn_slice_130,timed_endpoints,14036
chn_slice_130,wire_length_um,877443
chn_slice_130lp,bench_frame_cycles,384
chn_slice_130lp,bench_lost_samples,0
chn_slice_130lp,cell_area_um2,312536
chn_slice_130lp,core_area_um2,1.29197e+06
chn_slice_130lp,die_area_um2,1.55049e+06
chn_slice_130lp,excepted_endpoints,0
chn_slice_130lp,exceptions,4
chn_slice_130lp,hold_slack_ns,0.03177
chn_slice_130lp,period_ns,7.692
chn_slice_130lp,power_mw,34.0169
chn_slice_130lp,setup_slack_ns,0.589274
chn_slice_130lp,synth_cells,15944
chn_slice_130lp,timed_endpoints,14278
chn_slice_130lp,wire_length_um,837936
chn_slice_130rs,bench_frame_cycles,384
chn_slice_130rs,bench_lost_samples,0
chn_slice_130rs,cell_area_um2,318331
chn_slice_130rs,core_area_um2,1.29197e+06
chn_slice_130rs,die_area_um2,1.55049e+06
chn_slice_130rs,excepted_endpoints,0
chn_slice_130rs,exceptions,4
chn_slice_130rs,hold_slack_ns,0.069368
chn_slice_130rs,period_ns,7.692
chn_slice_130rs,power_mw,34.2942
chn_slice_130rs,setup_slack_ns,0.621639
chn_slice_130rs,synth_cells,15944
chn_slice_130rs,timed_endpoints,14301
chn_slice_130rs,wire_length_um,858949
chn_slice_130sp,bench_frame_cycles,384
chn_slice_130sp,bench_lost_samples,0
chn_slice_130sp,cell_area_um2,318331
chn_slice_130sp,core_area_um2,1.29197e+06
chn_slice_130sp,die_area_um2,1.55049e+06
chn_slice_130sp,excepted_endpoints,0
chn_slice_130sp,exceptions,4
chn_slice_130sp,hold_slack_ns,0.069368
chn_slice_130sp,period_ns,7.692
chn_slice_130sp,power_mw,34.3011
chn_slice_130sp,setup_slack_ns,0.621639
chn_slice_130sp,synth_cells,15944
chn_slice_130sp,timed_endpoints,14301
chn_slice_130sp,wire_length_um,858949
chn_slice_eco,bench_frame_cycles,384
chn_slice_eco,bench_lost_samples,0
chn_slice_eco,cell_area_um2,322374
chn_slice_eco,core_area_um2,1.29197e+06
chn_slice_eco,die_area_um2,1.55049e+06
chn_slice_eco,excepted_endpoints,0
chn_slice_eco,exceptions,4
chn_slice_eco,hold_slack_ns,0.060091
chn_slice_eco,period_ns,8.695
chn_slice_eco,power_mw,22.0717
chn_slice_eco,setup_slack_ns,0.839036
chn_slice_eco,synth_cells,17166
chn_slice_eco,timed_endpoints,13940
chn_slice_eco,wire_length_um,881645
chn_slice_half,bench_frame_cycles,768
chn_slice_half,bench_lost_samples,0
chn_slice_half,cell_area_um2,269027
chn_slice_half,core_area_um2,1.13185e+06
chn_slice_half,die_area_um2,1.38816e+06
chn_slice_half,excepted_endpoints,0
chn_slice_half,exceptions,4
chn_slice_half,hold_slack_ns,0.072974
chn_slice_half,period_ns,8.695
chn_slice_half,power_mw,16.2349
chn_slice_half,setup_slack_ns,0.467866
chn_slice_half,synth_cells,13073
chn_slice_half,timed_endpoints,12287
chn_slice_half,wire_length_um,727061
chn_top,bench_frame_cycles,384
chn_top,bench_lost_samples,0
chn_top,cell_area_um2,201964
chn_top,core_area_um2,1.0141e+07
chn_top,die_area_um2,1.01801e+07
chn_top,excepted_endpoints,14
chn_top,exceptions,8
chn_top,hold_slack_ns,0.051231
chn_top,max_delays_ns,26.085
chn_top,period_ns,8.695
chn_top,power_mw,100.254
chn_top,setup_slack_ns,1.12045
chn_top,synth_cells,9151
chn_top,timed_endpoints,11185
chn_top,wire_length_um,1.09292e+06
chn_top_130,bench_frame_cycles,384
chn_top_130,bench_lost_samples,0
chn_top_130,cell_area_um2,212056
chn_top_130,core_area_um2,1.0141e+07
chn_top_130,die_area_um2,1.01801e+07
chn_top_130,excepted_endpoints,22
chn_top_130,exceptions,8
chn_top_130,hold_slack_ns,0.045578
chn_top_130,max_delays_ns,23.076
chn_top_130,period_ns,7.692
chn_top_130,power_mw,116.497
chn_top_130,setup_slack_ns,0.450396
chn_top_130,synth_cells,9240
chn_top_130,timed_endpoints,11205
chn_top_130,wire_length_um,1.11111e+06
chn_top_130lp,bench_frame_cycles,384
chn_top_130lp,bench_lost_samples,0
chn_top_130lp,cell_area_um2,202168
chn_top_130lp,core_area_um2,1.0141e+07
chn_top_130lp,die_area_um2,1.01801e+07
chn_top_130lp,excepted_endpoints,22
chn_top_130lp,exceptions,8
chn_top_130lp,hold_slack_ns,0.07298
chn_top_130lp,max_delays_ns,23.076
chn_top_130lp,period_ns,7.692
chn_top_130lp,power_mw,156.272
chn_top_130lp,setup_slack_ns,0.771808
chn_top_130lp,synth_cells,8399
chn_top_130lp,timed_endpoints,11225
chn_top_130lp,wire_length_um,1.05723e+06
chn_top_130rs,bench_frame_cycles,384
chn_top_130rs,bench_lost_samples,0
chn_top_130rs,cell_area_um2,211365
chn_top_130rs,core_area_um2,1.0141e+07
chn_top_130rs,die_area_um2,1.01801e+07
chn_top_130rs,excepted_endpoints,20
chn_top_130rs,exceptions,8
chn_top_130rs,hold_slack_ns,0.072013
chn_top_130rs,max_delays_ns,23.076
chn_top_130rs,period_ns,7.692
chn_top_130rs,power_mw,157.837
chn_top_130rs,setup_slack_ns,0.719991
chn_top_130rs,synth_cells,8239
chn_top_130rs,timed_endpoints,11371
chn_top_130rs,wire_length_um,1.09239e+06
chn_top_130sp,bench_frame_cycles,384
chn_top_130sp,bench_lost_samples,0
chn_top_130sp,cell_area_um2,209347
chn_top_130sp,core_area_um2,1.0141e+07
chn_top_130sp,die_area_um2,1.01801e+07
chn_top_130sp,excepted_endpoints,22
chn_top_130sp,exceptions,8
chn_top_130sp,hold_slack_ns,0.069964
chn_top_130sp,max_delays_ns,23.076
chn_top_130sp,period_ns,7.692
chn_top_130sp,power_mw,157.514
chn_top_130sp,setup_slack_ns,0.73094
chn_top_130sp,synth_cells,8285
chn_top_130sp,timed_endpoints,11247
chn_top_130sp,wire_length_um,1.12959e+06
chn_top_130sp_meco,bench_frame_cycles,384
chn_top_130sp_meco,bench_lost_samples,0
chn_top_130sp_meco,cell_area_um2,209347
chn_top_130sp_meco,core_area_um2,1.0141e+07
chn_top_130sp_meco,die_area_um2,1.01801e+07
chn_top_130sp_meco,excepted_endpoints,22
chn_top_130sp_meco,exceptions,8
chn_top_130sp_meco,hold_slack_ns,0.068402
chn_top_130sp_meco,max_delays_ns,23.076
chn_top_130sp_meco,period_ns,7.692
chn_top_130sp_meco,power_mw,157.514
chn_top_130sp_meco,setup_slack_ns,0.730919
chn_top_130sp_meco,synth_cells,8346
chn_top_130sp_meco,timed_endpoints,11254
chn_top_130sp_meco,wire_length_um,1.13118e+06
chn_top_eco,bench_frame_cycles,384
chn_top_eco,bench_lost_samples,0
chn_top_eco,cell_area_um2,211127
chn_top_eco,core_area_um2,1.0141e+07
chn_top_eco,die_area_um2,1.01801e+07
chn_top_eco,excepted_endpoints,14
chn_top_eco,exceptions,8
chn_top_eco,hold_slack_ns,0.036486
chn_top_eco,max_delays_ns,26.085
chn_top_eco,period_ns,8.695
chn_top_eco,power_mw,103.202
chn_top_eco,setup_slack_ns,1.16577
chn_top_eco,synth_cells,9151
chn_top_eco,timed_endpoints,11185
chn_top_eco,wire_length_um,1.10166e+06
chn_top_half,bench_frame_cycles,768
chn_top_half,bench_lost_samples,0
chn_top_half,cell_area_um2,208088
chn_top_half,core_area_um2,9.1222e+06
chn_top_half,die_area_um2,9.15979e+06
chn_top_half,excepted_endpoints,12
chn_top_half,exceptions,8
chn_top_half,hold_slack_ns,0.02771
chn_top_half,max_delays_ns,26.085
chn_top_half,period_ns,8.695
chn_top_half,power_mw,77.7773
chn_top_half,setup_slack_ns,1.34049
chn_top_half,synth_cells,8274
chn_top_half,timed_endpoints,11240
chn_top_half,wire_length_um,1.05144e+06
