# stream inputs, for the flow's hold repair only
# the flow's hold estimate at these inputs was up to 37 ps better than the extracted layout's
# in run 15, because their budgets are referenced to the mean clock arrival. The repair
# margin of 11 ps covers part of that, and these minimum delays the rest. Sign-off reads
# the functional SDC, where the minimum delays stay at 0.
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -min -27 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -min -27 [get_ports m_axis_tready]
