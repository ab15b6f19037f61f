name,figure,value
vireo_fprf,bench_load_pairs_per_cycle_x100,100
vireo_fprf,bench_operand_latency_cycles,3
vireo_fprf,bench_operands_per_cycle_x100,600
vireo_fprf,bench_power_from_ns,301
vireo_fprf,bench_power_to_ns,4051
vireo_fprf,bench_writes_per_cycle_x100,200
vireo_fprf,cell_area_um2,6607.45
vireo_fprf,core_area_um2,17251.1
vireo_fprf,die_area_um2,18478.1
vireo_fprf,die_aspect_ratio,2
vireo_fprf,excepted_endpoints,174
vireo_fprf,exceptions,14
vireo_fprf,hold_slack_ns,0.009753
vireo_fprf,max_delays_ns,1.25
vireo_fprf,period_ns,1.25
vireo_fprf,power_mw,43.9264
vireo_fprf,setup_slack_ns,0.038317
vireo_fprf,synth_cells,37977
vireo_fprf,timed_endpoints,42055
vireo_fprf,wire_length_um,606551
vireo_fprf_eco1,bench_load_pairs_per_cycle_x100,100
vireo_fprf_eco1,bench_operand_latency_cycles,3
vireo_fprf_eco1,bench_operands_per_cycle_x100,600
vireo_fprf_eco1,bench_power_from_ns,301
vireo_fprf_eco1,bench_power_to_ns,4051
vireo_fprf_eco1,bench_writes_per_cycle_x100,200
vireo_fprf_eco1,cell_area_um2,6611.96
vireo_fprf_eco1,core_area_um2,17251.1
vireo_fprf_eco1,die_area_um2,18478.1
vireo_fprf_eco1,die_aspect_ratio,2
vireo_fprf_eco1,excepted_endpoints,186
vireo_fprf_eco1,exceptions,14
vireo_fprf_eco1,hold_slack_ns,0.009736
vireo_fprf_eco1,max_delays_ns,1.25
vireo_fprf_eco1,period_ns,1.25
vireo_fprf_eco1,power_mw,43.9418
vireo_fprf_eco1,setup_slack_ns,0.036726
vireo_fprf_eco1,synth_cells,38196
vireo_fprf_eco1,timed_endpoints,42103
vireo_fprf_eco1,wire_length_um,607708
vireo_fprf_eco2,bench_load_pairs_per_cycle_x100,100
vireo_fprf_eco2,bench_operand_latency_cycles,3
vireo_fprf_eco2,bench_operands_per_cycle_x100,600
vireo_fprf_eco2,bench_power_from_ns,301
vireo_fprf_eco2,bench_power_to_ns,4051
vireo_fprf_eco2,bench_writes_per_cycle_x100,200
vireo_fprf_eco2,cell_area_um2,6612.26
vireo_fprf_eco2,core_area_um2,17251.1
vireo_fprf_eco2,die_area_um2,18478.1
vireo_fprf_eco2,die_aspect_ratio,2
vireo_fprf_eco2,excepted_endpoints,178
vireo_fprf_eco2,exceptions,15
vireo_fprf_eco2,hold_slack_ns,0.008846
vireo_fprf_eco2,max_delays_ns,1.25
vireo_fprf_eco2,period_ns,1.25
vireo_fprf_eco2,power_mw,43.9423
vireo_fprf_eco2,setup_slack_ns,0.03673
vireo_fprf_eco2,synth_cells,37703
vireo_fprf_eco2,timed_endpoints,42103
vireo_fprf_eco2,wire_length_um,608086
vireo_fprf_sg900,bench_load_pairs_per_cycle_x100,100
vireo_fprf_sg900,bench_operand_latency_cycles,3
vireo_fprf_sg900,bench_operands_per_cycle_x100,600
vireo_fprf_sg900,bench_power_from_ns,275
vireo_fprf_sg900,bench_power_to_ns,3611
vireo_fprf_sg900,bench_writes_per_cycle_x100,200
vireo_fprf_sg900,cell_area_um2,6659.07
vireo_fprf_sg900,core_area_um2,17251.1
vireo_fprf_sg900,die_area_um2,18478.1
vireo_fprf_sg900,die_aspect_ratio,2
vireo_fprf_sg900,excepted_endpoints,186
vireo_fprf_sg900,exceptions,14
vireo_fprf_sg900,hold_slack_ns,0.009085
vireo_fprf_sg900,max_delays_ns,1.111
vireo_fprf_sg900,period_ns,1.111
vireo_fprf_sg900,power_mw,50.1329
vireo_fprf_sg900,setup_slack_ns,0.039996
vireo_fprf_sg900,synth_cells,37446
vireo_fprf_sg900,timed_endpoints,42103
vireo_fprf_sg900,wire_length_um,580835
vireo_fprf_sg900_eco2,bench_load_pairs_per_cycle_x100,100
vireo_fprf_sg900_eco2,bench_operand_latency_cycles,3
vireo_fprf_sg900_eco2,bench_operands_per_cycle_x100,600
vireo_fprf_sg900_eco2,bench_power_from_ns,275
vireo_fprf_sg900_eco2,bench_power_to_ns,3611
vireo_fprf_sg900_eco2,bench_writes_per_cycle_x100,200
vireo_fprf_sg900_eco2,cell_area_um2,6661.67
vireo_fprf_sg900_eco2,core_area_um2,17251.1
vireo_fprf_sg900_eco2,die_area_um2,18478.1
vireo_fprf_sg900_eco2,die_aspect_ratio,2
vireo_fprf_sg900_eco2,excepted_endpoints,178
vireo_fprf_sg900_eco2,exceptions,15
vireo_fprf_sg900_eco2,hold_slack_ns,0.009085
vireo_fprf_sg900_eco2,max_delays_ns,1.111
vireo_fprf_sg900_eco2,period_ns,1.111
vireo_fprf_sg900_eco2,power_mw,50.1332
vireo_fprf_sg900_eco2,setup_slack_ns,0.039992
vireo_fprf_sg900_eco2,synth_cells,37228
vireo_fprf_sg900_eco2,timed_endpoints,42103
vireo_fprf_sg900_eco2,wire_length_um,581221
