# congestion map for the layout picture; a missing map costs only the picture
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_1_grt.congestion.csv} message]} {
  utl::warn FLW 60 "no congestion map: $message"
}
