name,figure,value
stixel,bench_column_cycles,146
stixel,bench_frame_cycles,71177
stixel,bench_traceback_step_cycles,2
stixel,cell_area_um2,7173.17
stixel,core_area_um2,66135.6
stixel,die_area_um2,68390
stixel,excepted_endpoints,0
stixel,exceptions,4
stixel,hold_slack_ns,0.00469
stixel,period_ns,1.122
stixel,power_mw,72.7048
stixel,setup_slack_ns,0.030675
stixel,synth_cells,43970
stixel,timed_endpoints,32573
stixel,wire_length_um,616416
stixel_rel21,bench_column_cycles,146
stixel_rel21,bench_frame_cycles,71177
stixel_rel21,bench_traceback_step_cycles,2
stixel_rel21,cell_area_um2,7210.64
stixel_rel21,core_area_um2,66135.6
stixel_rel21,die_area_um2,68390
stixel_rel21,excepted_endpoints,0
stixel_rel21,exceptions,4
stixel_rel21,hold_slack_ns,0.005903
stixel_rel21,period_ns,1.122
stixel_rel21,power_mw,72.7452
stixel_rel21,setup_slack_ns,0.023146
stixel_rel21,synth_cells,43792
stixel_rel21,timed_endpoints,32707
stixel_rel21,wire_length_um,623728
stixel_rev2,bench_column_cycles,146
stixel_rev2,bench_frame_cycles,71177
stixel_rev2,bench_traceback_step_cycles,2
stixel_rev2,cell_area_um2,7183
stixel_rev2,core_area_um2,66135.6
stixel_rev2,die_area_um2,68390
stixel_rev2,excepted_endpoints,0
stixel_rev2,exceptions,4
stixel_rev2,hold_slack_ns,0.005506
stixel_rev2,period_ns,1.122
stixel_rev2,power_mw,72.7111
stixel_rev2,setup_slack_ns,0.027059
stixel_rev2,synth_cells,44058
stixel_rev2,timed_endpoints,32643
stixel_rev2,wire_length_um,619573
