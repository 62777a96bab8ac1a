set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_sdc constraints/lvcd_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# unit of a pin, from the instance names that the top gives its units
proc unit_of {name} {
  if {[regexp {^(gen_lane)\\?\[\d+\\?\]\.u_lane\.(u_\w+)} $name -> lane part]} {
    return "lane.$part"
  }
  if {[regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^[^/]+$} $name]} {
    return port
  }
  return top
}

proc timing_point {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

set report [file join $::env(REPORTS_DIR) 3_3_place_gp.timing.txt]
set out [open $report w]

# slack and area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $out "mode func, corner SS, global placement, placement parasitics"
puts $out [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "utilization %.1f%% (%.0f um2 of cells and macros in %.0f um2 of core)" \
  [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]

# violating endpoints by unit
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set groups {}
foreach end $ends {
  set path [$end path]
  set from [get_full_name [[$path start_path] pin]]
  set to [get_full_name [$path pin]]
  set key "[unit_of $from] -> [unit_of $to]"
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $from $to]
  }
  lassign [dict get $groups $key] count worst worst_from worst_to
  if {$slack < $worst} {
    lassign [list $slack $from $to] worst worst_from worst_to
  }
  dict set groups $key [list [expr {$count + 1}] $worst $worst_from $worst_to]
}
puts $out "\nviolating endpoints by start and end unit"
puts $out [format "%-44s %9s %10s" "start -> end" endpoints "worst ps"]
set ranked {}
dict for {key value} $groups {
  lappend ranked [list $key {*}$value]
}
set ranked [lsort -real -index 2 $ranked]
foreach entry $ranked {
  lassign $entry key count worst
  puts $out [format "%-44s %9d %10.1f" $key $count $worst]
}
close $out

# worst path of each group
foreach entry [lrange $ranked 0 7] {
  lassign $entry key count worst from to
  sta::redirect_string_begin
  report_checks -from [timing_point $from] -to [timing_point $to] -format full -digits 1
  set text [sta::redirect_string_end]
  set out [open $report a]
  puts $out "\nworst path, $key\n$text"
  close $out
}
puts [read [open $report]]
