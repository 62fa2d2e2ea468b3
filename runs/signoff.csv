name,figure,value
bsp_base,bench_latency_cycles,8905
bsp_base,bench_power_from_ns,276359
bsp_base,bench_power_to_ns,601868
bsp_base,bench_record_cycles,8848
bsp_base,cell_area_um2,903096
bsp_base,core_area_um2,3.41448e+06
bsp_base,die_area_um2,3.50047e+06
bsp_base,excepted_endpoints,0
bsp_base,exceptions,2
bsp_base,hold_slack_ns,0.048212
bsp_base,latency_over_record_cycles,57
bsp_base,period_ns,8.695
bsp_base,power_mw,103.765
bsp_base,setup_slack_ns,0.532657
bsp_base,synth_cells,50206
bsp_base,timed_endpoints,25790
bsp_base,wire_length_um,3.79497e+06
bsp_base_empty_irq,bench_latency_cycles,8905
bsp_base_empty_irq,bench_power_from_ns,276359
bsp_base_empty_irq,bench_power_to_ns,601868
bsp_base_empty_irq,bench_record_cycles,8848
bsp_base_empty_irq,cell_area_um2,940890
bsp_base_empty_irq,core_area_um2,3.41448e+06
bsp_base_empty_irq,die_area_um2,3.50047e+06
bsp_base_empty_irq,excepted_endpoints,0
bsp_base_empty_irq,exceptions,2
bsp_base_empty_irq,hold_slack_ns,0.041731
bsp_base_empty_irq,latency_over_record_cycles,57
bsp_base_empty_irq,period_ns,8.695
bsp_base_empty_irq,power_mw,104.745
bsp_base_empty_irq,setup_slack_ns,0.502753
bsp_base_empty_irq,synth_cells,50208
bsp_base_empty_irq,timed_endpoints,25798
bsp_base_empty_irq,wire_length_um,3.84693e+06
bsp_base_spares,bench_latency_cycles,8905
bsp_base_spares,bench_power_from_ns,276359
bsp_base_spares,bench_power_to_ns,601868
bsp_base_spares,bench_record_cycles,8848
bsp_base_spares,cell_area_um2,940890
bsp_base_spares,core_area_um2,3.41448e+06
bsp_base_spares,die_area_um2,3.50047e+06
bsp_base_spares,excepted_endpoints,0
bsp_base_spares,exceptions,2
bsp_base_spares,hold_slack_ns,0.042474
bsp_base_spares,latency_over_record_cycles,57
bsp_base_spares,period_ns,8.695
bsp_base_spares,power_mw,104.744
bsp_base_spares,setup_slack_ns,0.503886
bsp_base_spares,synth_cells,50206
bsp_base_spares,timed_endpoints,25790
bsp_base_spares,wire_length_um,3.83864e+06
bsp_base_v2,bench_latency_cycles,8905
bsp_base_v2,bench_power_from_ns,276359
bsp_base_v2,bench_power_to_ns,601868
bsp_base_v2,bench_record_cycles,8848
bsp_base_v2,cell_area_um2,900893
bsp_base_v2,core_area_um2,3.41448e+06
bsp_base_v2,die_area_um2,3.50047e+06
bsp_base_v2,excepted_endpoints,0
bsp_base_v2,exceptions,2
bsp_base_v2,hold_slack_ns,0.051566
bsp_base_v2,latency_over_record_cycles,57
bsp_base_v2,period_ns,8.695
bsp_base_v2,power_mw,89.8257
bsp_base_v2,setup_slack_ns,0.643224
bsp_base_v2,synth_cells,50235
bsp_base_v2,timed_endpoints,25798
bsp_base_v2,wire_length_um,3.82212e+06
bsp_final,bench_latency_cycles,8905
bsp_final,bench_power_from_ns,276359
bsp_final,bench_power_to_ns,601868
bsp_final,bench_record_cycles,8848
bsp_final,cell_area_um2,952246
bsp_final,core_area_um2,3.41448e+06
bsp_final,die_area_um2,3.50047e+06
bsp_final,excepted_endpoints,0
bsp_final,exceptions,2
bsp_final,hold_slack_ns,0.050201
bsp_final,latency_over_record_cycles,57
bsp_final,period_ns,8.695
bsp_final,power_mw,104.082
bsp_final,setup_slack_ns,0.256152
bsp_final,synth_cells,52359
bsp_final,timed_endpoints,27166
bsp_final,wire_length_um,3.96479e+06
bsp_final_v2,bench_latency_cycles,8905
bsp_final_v2,bench_power_from_ns,276359
bsp_final_v2,bench_power_to_ns,601868
bsp_final_v2,bench_record_cycles,8848
bsp_final_v2,cell_area_um2,942238
bsp_final_v2,core_area_um2,3.41448e+06
bsp_final_v2,die_area_um2,3.50047e+06
bsp_final_v2,excepted_endpoints,0
bsp_final_v2,exceptions,2
bsp_final_v2,hold_slack_ns,0.023345
bsp_final_v2,latency_over_record_cycles,57
bsp_final_v2,period_ns,8.695
bsp_final_v2,power_mw,90.1827
bsp_final_v2,setup_slack_ns,0.497045
bsp_final_v2,synth_cells,51881
bsp_final_v2,timed_endpoints,27146
bsp_final_v2,wire_length_um,3.91479e+06
bsp_final_velocity,bench_latency_cycles,8905
bsp_final_velocity,bench_power_from_ns,276359
bsp_final_velocity,bench_power_to_ns,601868
bsp_final_velocity,bench_record_cycles,8848
bsp_final_velocity,cell_area_um2,952662
bsp_final_velocity,core_area_um2,3.41448e+06
bsp_final_velocity,die_area_um2,3.50047e+06
bsp_final_velocity,excepted_endpoints,0
bsp_final_velocity,exceptions,2
bsp_final_velocity,hold_slack_ns,0.05021
bsp_final_velocity,latency_over_record_cycles,57
bsp_final_velocity,period_ns,8.695
bsp_final_velocity,power_mw,104.083
bsp_final_velocity,setup_slack_ns,0.256152
bsp_final_velocity,synth_cells,52399
bsp_final_velocity,timed_endpoints,27162
bsp_final_velocity,wire_length_um,3.97722e+06
bsp_final_velocity_empty_irq,bench_latency_cycles,8905
bsp_final_velocity_empty_irq,bench_power_from_ns,276359
bsp_final_velocity_empty_irq,bench_power_to_ns,601868
bsp_final_velocity_empty_irq,bench_record_cycles,8848
bsp_final_velocity_empty_irq,cell_area_um2,990461
bsp_final_velocity_empty_irq,core_area_um2,3.41448e+06
bsp_final_velocity_empty_irq,die_area_um2,3.50047e+06
bsp_final_velocity_empty_irq,excepted_endpoints,0
bsp_final_velocity_empty_irq,exceptions,2
bsp_final_velocity_empty_irq,hold_slack_ns,0.043216
bsp_final_velocity_empty_irq,latency_over_record_cycles,57
bsp_final_velocity_empty_irq,period_ns,8.695
bsp_final_velocity_empty_irq,power_mw,104.927
bsp_final_velocity_empty_irq,setup_slack_ns,0.249252
bsp_final_velocity_empty_irq,synth_cells,52149
bsp_final_velocity_empty_irq,timed_endpoints,27170
bsp_final_velocity_empty_irq,wire_length_um,4.0308e+06
bsp_final_velocity_spares,bench_latency_cycles,8905
bsp_final_velocity_spares,bench_power_from_ns,276359
bsp_final_velocity_spares,bench_power_to_ns,601868
bsp_final_velocity_spares,bench_record_cycles,8848
bsp_final_velocity_spares,cell_area_um2,990461
bsp_final_velocity_spares,core_area_um2,3.41448e+06
bsp_final_velocity_spares,die_area_um2,3.50047e+06
bsp_final_velocity_spares,excepted_endpoints,0
bsp_final_velocity_spares,exceptions,2
bsp_final_velocity_spares,hold_slack_ns,0.043219
bsp_final_velocity_spares,latency_over_record_cycles,57
bsp_final_velocity_spares,period_ns,8.695
bsp_final_velocity_spares,power_mw,104.926
bsp_final_velocity_spares,setup_slack_ns,0.249252
bsp_final_velocity_spares,synth_cells,52399
bsp_final_velocity_spares,timed_endpoints,27162
bsp_final_velocity_spares,wire_length_um,4.02373e+06
