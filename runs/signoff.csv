name,figure,value
tile_prescheduler,bench_operand_latency_max,5
tile_prescheduler,bench_slotted_per_cycle,2
tile_prescheduler,cell_area_um2,10997.9
tile_prescheduler,core_area_um2,31850.2
tile_prescheduler,die_area_um2,33444.2
tile_prescheduler,die_aspect,1.50018
tile_prescheduler,excepted_endpoints,412
tile_prescheduler,exceptions,10
tile_prescheduler,hold_slack_ns,0.009756
tile_prescheduler,max_delays_ns,1.176
tile_prescheduler,period_ns,1.176
tile_prescheduler,power_mw,103.267
tile_prescheduler,setup_slack_ns,0.137075
tile_prescheduler,synth_cells,57559
tile_prescheduler,timed_endpoints,65358
tile_prescheduler,wire_length_um,823735
tile_prescheduler_950,bench_operand_latency_max,5
tile_prescheduler_950,bench_slotted_per_cycle,2
tile_prescheduler_950,cell_area_um2,10997.9
tile_prescheduler_950,core_area_um2,31850.2
tile_prescheduler_950,die_area_um2,33444.2
tile_prescheduler_950,die_aspect,1.50018
tile_prescheduler_950,excepted_endpoints,412
tile_prescheduler_950,exceptions,10
tile_prescheduler_950,hold_slack_ns,0.009756
tile_prescheduler_950,max_delays_ns,1.052
tile_prescheduler_950,period_ns,1.052
tile_prescheduler_950,power_mw,109.974
tile_prescheduler_950,setup_slack_ns,0.025175
tile_prescheduler_950,synth_cells,57559
tile_prescheduler_950,timed_endpoints,65358
tile_prescheduler_950,wire_length_um,823735
tile_prescheduler_byte_writes,bench_operand_latency_max,5
tile_prescheduler_byte_writes,bench_slotted_per_cycle,2
tile_prescheduler_byte_writes,cell_area_um2,10991.6
tile_prescheduler_byte_writes,core_area_um2,31850.2
tile_prescheduler_byte_writes,die_area_um2,33444.2
tile_prescheduler_byte_writes,die_aspect,1.50018
tile_prescheduler_byte_writes,excepted_endpoints,400
tile_prescheduler_byte_writes,exceptions,10
tile_prescheduler_byte_writes,hold_slack_ns,0.009552
tile_prescheduler_byte_writes,max_delays_ns,1.176
tile_prescheduler_byte_writes,period_ns,1.176
tile_prescheduler_byte_writes,power_mw,103.071
tile_prescheduler_byte_writes,setup_slack_ns,0.051356
tile_prescheduler_byte_writes,synth_cells,57572
tile_prescheduler_byte_writes,timed_endpoints,65318
tile_prescheduler_byte_writes,wire_length_um,848364
