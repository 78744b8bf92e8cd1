name,figure,value
voxel_partition,bench_cycles,209284
voxel_partition,bench_flow_sets_per_cycle,3.8336
voxel_partition,bench_sets_per_cycle,3.721
voxel_partition,bench_sets_per_cycle_8pose,3.4007
voxel_partition,cell_area_um2,3730.02
voxel_partition,core_area_um2,14631.3
voxel_partition,die_area_um2,15158.5
voxel_partition,excepted_endpoints,0
voxel_partition,exceptions,2
voxel_partition,hold_slack_ns,-0.005611
voxel_partition,period_ns,0.909
voxel_partition,power_mw,42.6218
voxel_partition,setup_slack_ns,0.023865
voxel_partition,synth_cells,21477
voxel_partition,timed_endpoints,18300
voxel_partition,wire_length_um,138357
