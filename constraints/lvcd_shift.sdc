source /opt/signoff/sdc.tcl

# shift clocks, both from the tester and in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# the tester holds scan and test mode high while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# apb
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] presetn}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs

# every other port, the streams, scan and reset, against the core clock
# in test mode the tester drives both resets straight from the pins, so they are timed here.
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready scan_in[*] scan_en test_mode rst_n}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[*]}]
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$core_edge -max 4000 $core_outputs

# crossings while shifting
# scan_en holds every scan flop on its scan input, so the registers that take data across
# the two clocks capture nothing at their D inputs while shifting. The hold check of those
# D inputs is dropped. The chains' own steps between the clocks end on SI and stay timed.
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_ingest.u_extract.next_map*/D u_apb.u_sample_request_sync.stage1*/D u_apb.u_enable_sync.stage1*/D u_apb.u_commit_request_sync.stage1*/D}]
# the same for the status samples and acknowledges that the APB side takes from the core
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb.sample[*]*/D u_apb.u_sample_ack_sync.stage1*/D u_apb.u_core_reset_sync.stage1*/D u_apb.u_commit_ack_sync.stage1*/D}]
# the flag revision's clear handshake and the lane flags that take the clear mask, which
# only that revision has
set flag_crossings [get_pins -quiet {u_apb.u_clear_request_sync.stage1*/D gen_lane*.u_lane.overlong*/D}]
if {[llength $flag_crossings] > 0} {
  set_false_path -hold -from [get_clocks pclk] -to $flag_crossings
}
