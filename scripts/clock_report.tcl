set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set sdc constraints/lvcd_$mode.sdc
set limit 30.0
foreach file [list $::env(ODB) $::env(SPEF) $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

define_corners slow fast
foreach corner {slow fast} flavor {SS FF} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT}_${flavor}_nldm_2*.lib*] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(ODB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# arrival of the rising edge at a clock pin, midway between early and late, in ps
proc arrivals {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set found {}
  dict for {clock corners} $times {
    dict for {corner time} $corners {
      dict set found $clock $corner [expr {1e12 * $time}]
    }
  }
  return $found
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

sta::worst_slack_cmd max

# port registers
# a register is a port register when its D or Q reaches a port with a budget in this
# mode through combinational logic only. In func the budgets are on the streams and
# APB; in shift on every port. Clock ports and ports held by case analysis are left out.
set budgeted [dict get {func {s_axis_* m_axis_* apb_*} shift *} $mode]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set registers {}
foreach port [get_ports $budgeted] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ni {input output}} continue
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -flat -endpoints_only]
  } else {
    set ends [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] || [clock_pin_of $inst] eq ""} continue
    dict set registers [get_full_name $inst] $inst
  }
}
if {![dict size $registers]} {
  error "no port register found in mode $mode"
}

# the clock gates pass no edge in OpenSTA while their test enable is held at 1, so the
# arrivals through the same tree are read with the case analysis lifted
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    unset_case_analysis $port
  }
}
sta::worst_slack_cmd max

# arrivals at the port registers, by clock and corner
set times {}
set where {}
dict for {name inst} $registers {
  set pin [clock_pin_of $inst]
  set found [arrivals $pin]
  if {![dict size $found]} {
    error "port register $name has no clock arrival in mode $mode"
  }
  dict for {clock corners} $found {
    dict for {corner time} $corners {
      dict lappend times "$clock $corner" $time
      dict lappend where "$clock $corner" $name
    }
  }
}

set out [open $::env(REPORT) a]
puts $out "mode $mode, [dict size $registers] port registers, skew limit $limit ps"
puts $out [format "%-6s %-5s %9s %10s %10s %10s %9s  %s" clock corner registers "mean ps" "first ps" "last ps" "skew ps" "last register"]
set failed 0
dict for {key values} $times {
  lassign $key clock corner
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  set skew [expr {$last - $first}]
  set latest [lindex [dict get $where $key] [lsearch -exact -real $values $last]]
  puts $out [format "%-6s %-5s %9d %10.1f %10.1f %10.1f %9.1f  %s" $clock $corner [llength $values] $mean $first $last $skew $latest]
  if {$skew > $limit} {
    puts $out "FAIL: skew at the $clock port registers, $corner corner, is [format %.1f $skew] ps, over $limit ps"
    set failed 1
  }
  dict set means $clock $corner $mean
}

# macro clock pins against the mean at the port registers of their clock
puts $out [format "%-48s %-5s %10s %14s" macro corner "clock ps" "to mean ps"]
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set pin [clock_pin_of $inst]
  if {$pin eq ""} {
    error "macro [get_full_name $inst] has no clock pin"
  }
  set found [arrivals $pin]
  if {![dict size $found]} {
    puts $out "FAIL: [get_full_name $inst] has no clock arrival"
    set failed 1
    continue
  }
  dict for {clock corners} $found {
    dict for {corner time} $corners {
      set offset [expr {[dict exists $means $clock $corner] ? $time - [dict get $means $clock $corner] : 0.0}]
      puts $out [format "%-48s %-5s %10.1f %14.1f" [get_full_name $inst] $corner $time $offset]
    }
  }
}
puts $out ""
close $out
if {$failed} {
  error "clock report failed in mode $mode, see $::env(REPORT)"
}
