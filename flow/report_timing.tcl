set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(STAGE)

define_corners slow fast
foreach corner {slow fast} flavor {SS FF} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT}_${flavor}_nldm_2*.lib*] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# clocks are found by a first reading. Once a tree is built, the port budgets move to
# the mean arrival at a second reading, after the parasitics.
read_sdc constraints/lvcd_func.sdc
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
  }
  default {
    error "unknown parasitics $::env(PARASITICS)"
  }
}
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc constraints/lvcd_func.sdc
}

set report [file join $::env(REPORTS_DIR) $stage.timing.txt]
set out [open $report w]
puts $out "mode func, $::env(PARASITICS) parasitics, $::env(CLOCKS) clocks"
foreach {check corner} {max slow min fast} {
  set ends [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack >= 0} break
    set total [expr {$total + $slack}]
    incr failing
  }
  puts $out [format "%s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" \
    [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $total $failing]
}

set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
    incr buffers
  }
}
puts $out "standard cells $cells, of which buffers $buffers"
close $out

foreach {check corner} {max slow min fast} {
  sta::redirect_string_begin
  report_checks -path_delay $check -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set out [open $report a]
  puts $out "\nworst path, [expr {$check eq "max" ? "setup" : "hold"}] $corner\n$text"
  close $out
}
puts [read [open $report]]
