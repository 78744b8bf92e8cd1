name,figure,value
voxel_partition,bench_cycles,209284
voxel_partition,bench_flow_sets_per_cycle,3.8336
voxel_partition,bench_sets_per_cycle,3.721
voxel_partition,bench_sets_per_cycle_8pose,3.4007
voxel_partition,cell_area_um2,3768.52
voxel_partition,core_area_um2,14631.3
voxel_partition,die_area_um2,15158.5
voxel_partition,excepted_endpoints,0
voxel_partition,exceptions,2
voxel_partition,hold_slack_ns,0.005303
voxel_partition,period_ns,0.909
voxel_partition,power_mw,42.656
voxel_partition,setup_slack_ns,0.010678
voxel_partition,synth_cells,21684
voxel_partition,timed_endpoints,18300
voxel_partition,wire_length_um,137171
voxel_partition_eco,bench_cycles,209284
voxel_partition_eco,bench_flow_sets_per_cycle,3.8336
voxel_partition_eco,bench_sets_per_cycle,3.721
voxel_partition_eco,bench_sets_per_cycle_8pose,3.4007
voxel_partition_eco,cell_area_um2,3768.52
voxel_partition_eco,core_area_um2,14631.3
voxel_partition_eco,die_area_um2,15158.5
voxel_partition_eco,excepted_endpoints,0
voxel_partition_eco,exceptions,2
voxel_partition_eco,hold_slack_ns,0.010033
voxel_partition_eco,period_ns,0.909
voxel_partition_eco,power_mw,42.7076
voxel_partition_eco,setup_slack_ns,0.010829
voxel_partition_eco,synth_cells,21684
voxel_partition_eco,timed_endpoints,18300
voxel_partition_eco,wire_length_um,137169
voxelizer,bench_cycles,209284
voxelizer,bench_flow_sets_per_cycle,3.8336
voxelizer,bench_sets_per_cycle,3.721
voxelizer,bench_sets_per_cycle_8pose,3.4007
voxelizer,cell_area_um2,6191.91
voxelizer,core_area_um2,88406.9
voxelizer,die_area_um2,88406.9
voxelizer,excepted_endpoints,346
voxelizer,exceptions,12
voxelizer,hold_slack_ns,0.003312
voxelizer,max_delays_ns,0.9
voxelizer,period_ns,0.909
voxelizer,power_mw,214.737
voxelizer,setup_slack_ns,0.017611
voxelizer,synth_cells,39929
voxelizer,timed_endpoints,32180
voxelizer,wire_length_um,380436
voxelizer_eco,bench_cycles,209284
voxelizer_eco,bench_flow_sets_per_cycle,3.8336
voxelizer_eco,bench_sets_per_cycle,3.721
voxelizer_eco,bench_sets_per_cycle_8pose,3.4007
voxelizer_eco,cell_area_um2,6206.15
voxelizer_eco,core_area_um2,88406.9
voxelizer_eco,die_area_um2,88406.9
voxelizer_eco,excepted_endpoints,346
voxelizer_eco,exceptions,12
voxelizer_eco,hold_slack_ns,0.009795
voxelizer_eco,max_delays_ns,0.9
voxelizer_eco,period_ns,0.909
voxelizer_eco,power_mw,214.916
voxelizer_eco,setup_slack_ns,0.015273
voxelizer_eco,synth_cells,39929
voxelizer_eco,timed_endpoints,32164
voxelizer_eco,wire_length_um,376507
voxelizer_func_eco,bench_cycles,209284
voxelizer_func_eco,bench_flow_sets_per_cycle,3.8336
voxelizer_func_eco,bench_sets_per_cycle,3.721
voxelizer_func_eco,bench_sets_per_cycle_8pose,3.4007
voxelizer_func_eco,cell_area_um2,6072.28
voxelizer_func_eco,core_area_um2,88406.9
voxelizer_func_eco,die_area_um2,88406.9
voxelizer_func_eco,excepted_endpoints,342
voxelizer_func_eco,exceptions,12
voxelizer_func_eco,hold_slack_ns,0.010289
voxelizer_func_eco,max_delays_ns,0.9
voxelizer_func_eco,period_ns,0.909
voxelizer_func_eco,power_mw,214.923
voxelizer_func_eco,setup_slack_ns,0.003496
voxelizer_func_eco,synth_cells,39845
voxelizer_func_eco,timed_endpoints,32173
voxelizer_func_eco,wire_length_um,378020
