name,figure,value
stixel,bench_column_cycles,146
stixel,bench_frame_cycles,71177
stixel,bench_traceback_step_cycles,2
stixel,cell_area_um2,7313.02
stixel,core_area_um2,66135.6
stixel,die_area_um2,68390
stixel,excepted_endpoints,0
stixel,exceptions,4
stixel,hold_slack_ns,-0.018076
stixel,period_ns,1.122
stixel,power_mw,72.5178
stixel,setup_slack_ns,0.021631
stixel,synth_cells,43835
stixel,timed_endpoints,32577
stixel,wire_length_um,601615
