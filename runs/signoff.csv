name,figure,value
lvcd,bench_batch_latency_cycles,19
lvcd,bench_input_bytes_per_cycle,16
lvcd,bench_output_values_per_cycle,4
lvcd,cell_area_um2,18092.1
lvcd,core_area_um2,67738.4
lvcd,die_area_um2,70124
lvcd,excepted_endpoints,866
lvcd,exceptions,16
lvcd,hold_slack_ns,0.007941
lvcd,max_delays_ns,11
lvcd,period_ns,1
lvcd,power_mw,120.252
lvcd,setup_slack_ns,0.010279
lvcd,synth_cells,135901
lvcd,timed_endpoints,67888
lvcd,wire_length_um,1.15761e+06
lvcd_b,bench_batch_latency_cycles,19
lvcd_b,bench_input_bytes_per_cycle,16
lvcd_b,bench_output_values_per_cycle,4
lvcd_b,bench_single_tag_fields_per_cycle,2
lvcd_b,cell_area_um2,18100.7
lvcd_b,core_area_um2,67738.4
lvcd_b,die_area_um2,70124
lvcd_b,excepted_endpoints,866
lvcd_b,exceptions,16
lvcd_b,hold_slack_ns,0.008533
lvcd_b,max_delays_ns,11
lvcd_b,period_ns,1
lvcd_b,power_mw,119.986
lvcd_b,setup_slack_ns,0.012125
lvcd_b,synth_cells,134866
lvcd_b,timed_endpoints,67892
lvcd_b,wire_length_um,1.16039e+06
