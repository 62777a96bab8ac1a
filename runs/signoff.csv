name,figure,value
lvcd,bench_batch_latency_cycles,19
lvcd,bench_input_bytes_per_cycle,16
lvcd,bench_output_values_per_cycle,4
lvcd,cell_area_um2,18047.5
lvcd,core_area_um2,67738.4
lvcd,die_area_um2,70124
lvcd,excepted_endpoints,866
lvcd,exceptions,16
lvcd,hold_slack_ns,0.006004
lvcd,max_delays_ns,11
lvcd,period_ns,1
lvcd,power_mw,120.054
lvcd,setup_slack_ns,0.007475
lvcd,synth_cells,135176
lvcd,timed_endpoints,67888
lvcd,wire_length_um,1.1478e+06
