source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan and test mode are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so their delays take 10%
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# row stream
set core_edge [at_mean_arrival clk]
set row_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -min 0 $row_inputs
set_input_delay {*}$core_edge -max 400 $row_inputs
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -max 450 [get_ports s_axis_tready]

# column stream
set column_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_edge -min 0 $column_outputs
set_output_delay {*}$core_edge -max 450 $column_outputs
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -max 400 [get_ports m_axis_tready]

# apb
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs

# scan chain ends
# scan_in and scan_out carry nothing in functional operation and have no budget there,
# so each is only bounded to one core period. The shift mode times them.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# resets
# rst_n and presetn are asynchronous. Each is sampled as data by a two-flop synchronizer
# in its own domain, or passed by the test-mode bypass, so its delay is bounded to one
# period of that domain and it has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock crossings
# clk and pclk are asynchronous. Every crossing ends in a synchronizer or is data held
# stable by a synchronized handshake, so its delay is bounded to one core period and
# its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
