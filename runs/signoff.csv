name,figure,value
beq_part,bench_cycles_per_vector,16
beq_part,bench_latency_cycles,33
beq_part,bench_stream_first_ns,4254.44
beq_part,bench_stream_last_ns,4977.73
beq_part,cell_area_um2,3868.63
beq_part,core_area_um2,12813.3
beq_part,die_area_um2,13336.6
beq_part,excepted_endpoints,8
beq_part,exceptions,5
beq_part,hold_slack_ns,0.023857
beq_part,period_ns,0.943
beq_part,power_mw,41.9258
beq_part,setup_slack_ns,0.02683
beq_part,synth_cells,28017
beq_part,timed_endpoints,8230
beq_part,wire_length_um,141627
beq_part_eco,bench_cycles_per_vector,16
beq_part_eco,bench_latency_cycles,33
beq_part_eco,bench_stream_first_ns,4254.44
beq_part_eco,bench_stream_last_ns,4977.73
beq_part_eco,cell_area_um2,3875.71
beq_part_eco,core_area_um2,12813.3
beq_part_eco,die_area_um2,13336.6
beq_part_eco,excepted_endpoints,8
beq_part_eco,exceptions,5
beq_part_eco,hold_slack_ns,0.023867
beq_part_eco,period_ns,0.943
beq_part_eco,power_mw,41.9406
beq_part_eco,setup_slack_ns,0.026818
beq_part_eco,synth_cells,28025
beq_part_eco,timed_endpoints,8238
beq_part_eco,wire_length_um,144814
beq_slice,bench_cycles_per_vector,16
beq_slice,bench_latency_cycles,33
beq_slice,bench_stream_first_ns,4254.44
beq_slice,bench_stream_last_ns,4977.73
beq_slice,cell_area_um2,2279.7
beq_slice,core_area_um2,113992
beq_slice,die_area_um2,113992
beq_slice,excepted_endpoints,464
beq_slice,exceptions,16
beq_slice,hold_slack_ns,0.007119
beq_slice,max_delays_ns,0.943
beq_slice,period_ns,0.943
beq_slice,power_mw,344.401
beq_slice,setup_slack_ns,0.007391
beq_slice,synth_cells,11291
beq_slice,timed_endpoints,16048
beq_slice,wire_length_um,191638
beq_slice_eco,bench_cycles_per_vector,16
beq_slice_eco,bench_latency_cycles,33
beq_slice_eco,bench_stream_first_ns,4254.44
beq_slice_eco,bench_stream_last_ns,4977.73
beq_slice_eco,cell_area_um2,2282.18
beq_slice_eco,core_area_um2,113992
beq_slice_eco,die_area_um2,113992
beq_slice_eco,excepted_endpoints,464
beq_slice_eco,exceptions,16
beq_slice_eco,hold_slack_ns,0.007131
beq_slice_eco,max_delays_ns,0.943
beq_slice_eco,period_ns,0.943
beq_slice_eco,power_mw,344.525
beq_slice_eco,setup_slack_ns,0.00229
beq_slice_eco,synth_cells,11312
beq_slice_eco,timed_endpoints,16052
beq_slice_eco,wire_length_um,192195
