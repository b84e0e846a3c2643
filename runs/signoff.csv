name,figure,value
lohr_dof,bench_cycles,36654
lohr_dof,bench_row_cycles,160
lohr_dof,bench_stripe_overhead_cycles,2880
lohr_dof,cell_area_um2,10521.8
lohr_dof,core_area_um2,49565.1
lohr_dof,die_area_um2,51560.6
lohr_dof,excepted_endpoints,0
lohr_dof,exceptions,1
lohr_dof,hold_slack_ns,0.003592
lohr_dof,period_ns,0.888889
lohr_dof,power_mw,77.4718
lohr_dof,setup_slack_ns,0.012249
lohr_dof,synth_cells,61386
lohr_dof,timed_endpoints,60352
lohr_dof,uhd_frame_cycles,1.04544e+07
lohr_dof,wire_length_um,571452
lohr_dof_frame_count,bench_cycles,36654
lohr_dof_frame_count,bench_row_cycles,160
lohr_dof_frame_count,bench_stripe_overhead_cycles,2880
lohr_dof_frame_count,cell_area_um2,10538
lohr_dof_frame_count,core_area_um2,49565.1
lohr_dof_frame_count,die_area_um2,51560.6
lohr_dof_frame_count,excepted_endpoints,0
lohr_dof_frame_count,exceptions,1
lohr_dof_frame_count,hold_slack_ns,0.002779
lohr_dof_frame_count,period_ns,0.888889
lohr_dof_frame_count,power_mw,77.5155
lohr_dof_frame_count,setup_slack_ns,0.00569
lohr_dof_frame_count,synth_cells,61355
lohr_dof_frame_count,timed_endpoints,60432
lohr_dof_frame_count,uhd_frame_cycles,1.04544e+07
lohr_dof_frame_count,wire_length_um,574618
