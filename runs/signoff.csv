name,figure,value
lvcd,bench_batch_latency_cycles,21
lvcd,bench_input_bytes_per_cycle,16
lvcd,bench_output_values_per_cycle,4
lvcd,cell_area_um2,18639.5
lvcd,core_area_um2,67532.7
lvcd,die_area_um2,69704.3
lvcd,excepted_endpoints,868
lvcd,exceptions,16
lvcd,hold_slack_ns,0.001139
lvcd,max_delays_ns,11
lvcd,period_ns,1
lvcd,power_mw,119.771
lvcd,setup_slack_ns,0.012023
lvcd,synth_cells,132658
lvcd,timed_endpoints,66361
lvcd,wire_length_um,1.14686e+06
