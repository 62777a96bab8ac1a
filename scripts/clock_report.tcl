set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set sdc constraints/lvcd_$mode.sdc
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

# the clock gates pass no edge in OpenSTA while their test enable is held at 1, so in
# shift the arrivals through the same tree are read with the case analysis lifted
if {$mode eq "shift"} {
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      unset_case_analysis $port
    }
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

# skew at the port registers in each mode and corner, and insertion at SS
set skew_limits [dict get {func {slow 30.0 fast 30.0} shift {slow 90.0 fast 60.0}} $mode]
set insertion_limit 450.0
set out [open $::env(REPORT) a]
puts $out "mode $mode, [dict size $registers] port registers, skew limits $skew_limits ps, insertion limit $insertion_limit ps at slow"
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
  if {$clock eq "clk" && $skew > [dict get $skew_limits $corner]} {
    puts $out "FAIL: skew at the $clock port registers, $corner corner, is [format %.1f $skew] ps, over [dict get $skew_limits $corner] ps"
    set failed 1
  }
  if {$clock eq "clk" && $corner eq "slow" && $mean > $insertion_limit} {
    puts $out "FAIL: insertion at the $clock port registers, slow corner, is [format %.1f $mean] ps, over $insertion_limit ps"
    set failed 1
  }
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [expr {1e12 * [$path slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# macro clocks against their lead windows
# the lead is counted from the mean arrival at the registers that drive the macro inputs.
# A later macro clock gains input setup at SS and output hold at FF, and loses input hold
# at FF and output setup at SS, so each slack less its margin gives one edge of the
# window. FF leads are scaled to SS by the ratio of the registers' arrivals.
set setup_margin 10.0
set hold_margin 10.0
puts $out [format "%-48s %9s %9s %9s %9s  %s" macro "lead ss" "lead ff" "earliest" "latest" "worst slacks: input setup, input hold, output setup, output hold"]
set macros 0
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  incr macros
  set name [get_full_name $inst]
  set pin [clock_pin_of $inst]
  if {$pin eq ""} {
    error "macro $name has no clock pin"
  }
  set found [arrivals $pin]
  if {![dict exists $found clk slow] || ![dict exists $found clk fast]} {
    error "macro $name has no clk arrival at both corners"
  }
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set launch {slow {} fast {}}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
    if {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} continue
    set times [arrivals $start]
    foreach corner {slow fast} {
      if {[dict exists $times clk $corner]} {
        dict lappend launch $corner [dict get $times clk $corner]
      }
    }
  }
  foreach corner {slow fast} {
    if {![llength [dict get $launch $corner]]} {
      error "no clk register drives the inputs of macro $name at the $corner corner"
    }
    set launch_at($corner) [mean_of [dict get $launch $corner]]
    set lead($corner) [expr {$launch_at($corner) - [dict get $found clk $corner]}]
  }
  set scale [expr {$launch_at(fast) / $launch_at(slow)}]
  set slack(input_setup) [worst_slack [find_timing_paths -to $inputs -path_delay max -scenes slow -group_path_count 1]]
  set slack(input_hold) [worst_slack [find_timing_paths -to $inputs -path_delay min -scenes fast -group_path_count 1]]
  set slack(output_setup) [worst_slack [find_timing_paths -from $inst -path_delay max -scenes slow -group_path_count 1]]
  set slack(output_hold) [worst_slack [find_timing_paths -from $inst -path_delay min -scenes fast -group_path_count 1]]
  foreach kind {input_setup input_hold output_setup output_hold} {
    if {$slack($kind) eq ""} {
      error "no timed $kind path at macro $name"
    }
  }
  set latest [expr {min($lead(slow) + $slack(input_setup) - $setup_margin,
                        ($lead(fast) + $slack(output_hold) - $hold_margin) / $scale)}]
  set earliest [expr {max(($lead(fast) - $slack(input_hold) + $hold_margin) / $scale,
                          $lead(slow) - $slack(output_setup) + $setup_margin)}]
  puts $out [format "%-48s %9.1f %9.1f %9.1f %9.1f  %.1f %.1f %.1f %.1f" $name $lead(slow) $lead(fast) \
    $earliest $latest $slack(input_setup) $slack(input_hold) $slack(output_setup) $slack(output_hold)]
  if {$lead(slow) < $earliest || $lead(slow) > $latest} {
    puts $out "FAIL: the clock of $name leads its registers by [format %.1f $lead(slow)] ps at SS, outside [format %.1f $earliest] to [format %.1f $latest] ps"
    set failed 1
  }
}
if {!$macros} {
  error "no macro found in mode $mode"
}
puts $out ""
close $out
if {$failed} {
  error "clock report failed in mode $mode, see $::env(REPORT)"
}
