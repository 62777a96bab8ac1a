source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# margins in ps
set setup_margin 12
# Hold: an endpoint under this slack at the fast corner takes delay buffers (BUFx2 RVT,
# about 12 ps each there) in the repair, where its setup slack gives each of them 50 ps.
# The repair's new route moved the worst hold of run 17 by 1.4 ps, so the target leaves
# room for that over the repair's own bound of no hold miss.
set hold_target 4
set hold_room_per_buffer 50
set hold_gain_per_buffer 12
# Before any buffer, an endpoint under the hold target slows cells of its worst fast-corner
# path from LVT to the RVT variant of the same footprint, where the cell's output has this
# much setup slack at SS. Such swaps keep every wire, so where they leave no endpoint under
# the floor no new route is made, and the extracted slack is the final one.
set hold_swap_room 30
set hold_swap_floor 1
set hold_swap_rounds 8

proc eco_info {message} {
  puts "\[INFO LVCD-ECO\] $message"
}

proc timing_summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set failing [sta::endpoint_violation_count max]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  eco_info [format "%s: setup %.1f ps (TNS %.1f ps, %d endpoints), hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $tns $failing $hold $slew $cap]
  return [list $setup $hold [expr {$slew + $cap}]]
}

# family, drive (x1p5 is 1.5) and threshold voltage of an ASAP7 cell name
proc cell_drive {name} {
  if {![regexp {^(.*)x(\d+)(?:p(\d+))?_ASAP7_75t_([A-Z]+)$} $name -> family whole fraction vt]} {
    return {}
  }
  if {$fraction eq ""} {
    set fraction 0
  }
  return [list $family [expr {$whole + double("0.$fraction")}] $vt]
}

# drivers of the pins over their slew limit
proc slew_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      eco_info "slew violation on port $name is left"
      dict set drivers "port $name" {}
      continue
    }
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set inst [get_cells -of_objects $candidate]
        dict set drivers [get_full_name $inst] $inst
      }
    }
  }
  return $drivers
}

# The driver of each pin over its slew limit takes the faster threshold voltage of its own
# cell. Where it has none, its loads are split among new buffers in a session of its own
# (flow/lvcd/route_repair.py), because the wire itself can be too slow for any driver.
# repair_design can't serve on the routed database: it estimates every net from the
# global route and stops (RSZ-0074) where a net's guides miss some of its pins.
proc repair_slew_drivers {} {
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {inst_name inst} [slew_drivers] {
      if {$inst eq "" || [lsearch -exact $::split $inst_name] >= 0} continue
      set cell [get_lib_cells -of_objects $inst]
      if {[llength [cell_drive [get_name $cell]]] == 0} {
        eco_info "no drive strength in the name of $inst_name ([get_name $cell])"
        continue
      }
      lassign [cell_drive [get_name $cell]] family drive vt
      set best {}
      foreach equiv [get_lib_cells */${family}x*_ASAP7_75t_*] {
        if {![sta::equiv_cells $cell $equiv]} continue
        set equiv_name [get_name $equiv]
        if {[regexp {x1p|xp} $equiv_name]} continue
        if {[llength [cell_drive $equiv_name]] == 0} continue
        lassign [cell_drive $equiv_name] equiv_family equiv_drive equiv_vt
        if {$equiv_family ne $family} continue
        if {$vt eq "R" && $equiv_vt eq "L" && $equiv_drive == $drive} {
          set best $equiv_name
        }
      }
      if {$best eq ""} {
        eco_info "slew: the loads of $inst_name ([get_name $cell]) are to be split"
        lappend ::split $inst_name
        continue
      }
      eco_info "slew: $inst_name [get_name $cell] -> $best"
      replace_cell $inst_name $best
      incr changed
    }
    if {$changed == 0} {
      return
    }
  }
}

# router markers by type and sources
proc read_markers {path} {
  if {![file exists $path]} {
    error "no router report $path"
  }
  set markers {}
  set type ""
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      lappend markers [list $type $sources]
      continue
    }
    if {[regexp {^\s*bbox = } $line]} {
      continue
    }
    if {[string trim $line] ne ""} {
      close $in
      error "unparsed line in $path: $line"
    }
  }
  close $in
  return $markers
}

proc marker_count {path} {
  return [llength [read_markers $path]]
}

# parasitics as in the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_route_eco.spef
read_spef $::env(OBJECTS_DIR)/5_4_route_eco.spef
lassign [timing_summary "before the ECO"] -> hold_before

set markers_before [marker_count $reports/5_route_drc.rpt]
eco_info "router markers before the ECO: $markers_before"

# cells before the repairs
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# endpoints under the hold target at the fast corner, as {instance pin buffers}, and
# those whose setup slack leaves no room for the buffers
proc hold_pins {target room_per_buffer gain_per_buffer} {
  set pins {}
  set short {}
  # the path ends are read first: a query of setup slack frees them
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach end $ends {
    lassign $end pin slack
    set room [get_property $pin slack_max]
    set count [expr {int(ceil(($target - $slack) / $gain_per_buffer))}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set line [format "port %s (hold %.1f ps)" [get_full_name $pin] $slack]
      if {$slack < 0} {
        lappend short $line
      } else {
        eco_info "hold: $line is left as it is, since the stage buffers no port"
      }
      continue
    }
    set name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$room < $count * $room_per_buffer} {
      set line [format "%s/%s (hold %.1f ps, setup %.1f ps)" {*}$name $slack $room]
      if {$slack < 0} {
        lappend short $line
      } else {
        eco_info "hold: $line is left as it is, since its setup slack leaves no room"
      }
      continue
    }
    eco_info [format "hold: %s/%s at %.1f ps, setup %.1f ps, takes %d buffers" {*}$name $slack $room $count]
    lappend pins [list {*}$name $count]
  }
  return [list $pins $short]
}

# the RVT variant of an LVT cell with the same footprint, or nothing
proc slower_variant {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> stem]} {
    return {}
  }
  set slower [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
  if {$slower eq "NULL" || $slower eq ""} {
    return {}
  }
  if {[$slower getWidth] != [$master getWidth] || [$slower getHeight] != [$master getHeight]} {
    return {}
  }
  return [$slower getName]
}

# In each round every endpoint under the target slows one cell of its worst fast-corner
# path, the one nearest the endpoint whose output keeps the setup room. The walk back from
# the endpoint ends at the launching register, which may be slowed itself (its output's
# setup slack covers all its paths), or at a port, a macro, a latch or a clock gate, so that
# no cell of the clock path is touched.
proc hold_swaps {target room rounds} {
  set count 0
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -corner fast -slack_max $target \
                 -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    # the paths are read first: a query of setup slack frees them
    set ends {}
    foreach path_end $paths {
      lappend ends [list [get_full_name [get_property $path_end endpoint]] \
                      [get_property $path_end slack] [[$path_end path] pins]]
    }
    set chosen {}
    foreach end $ends {
      lassign $end end_name end_slack pins
      set pick {}
      # the path lists its pins from the endpoint back to the clock source
      foreach pin $pins {
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} break
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(DHL|DLL|ICG)} $master]} break
        set launch [regexp {^(DFF|SDF)} $master]
        set slower [slower_variant $inst]
        if {$slower ne "" && [get_property $pin slack_max] >= $room} {
          set pick [list [get_full_name [get_cells -of_objects $pin]] $slower]
          break
        }
        if {$launch} break
      }
      if {$pick eq ""} {
        eco_info [format "hold swap: %s at %.1f ps has no cell left to slow" $end_name $end_slack]
        continue
      }
      dict set chosen [lindex $pick 0] [list [lindex $pick 1] $end_name $end_slack]
    }
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {inst_name change} $chosen {
      lassign $change slower end_name slack
      eco_info [format "hold swap: %s -> %s for %s at %.1f ps" $inst_name $slower $end_name $slack]
      replace_cell $inst_name $slower
      incr count
    }
  }
  eco_info "$count cells take the slower threshold voltage for hold"
  return $count
}

# threshold voltage swaps, which keep every footprint, pin and wire. The global router
# must be in incremental mode during any cell swap, whose callback otherwise crashes
# (SIGSEGV in GlobalRouter::addDirtyNet).
global_route -start_incremental
set ::split {}
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose
repair_slew_drivers
hold_swaps $hold_target $hold_swap_room $hold_swap_rounds
repair_slew_drivers
lassign [timing_summary "after threshold voltage swaps"] setup hold electrical
set capacitance [sta::max_capacitance_violation_count]
set left 0
dict for {inst_name inst} [slew_drivers] {
  incr left [expr {[lsearch -exact $::split $inst_name] < 0}]
}
lassign [hold_pins $hold_target $hold_room_per_buffer $hold_gain_per_buffer] holds hold_short
foreach pin $hold_short {
  eco_info "hold: $pin leaves no room for delay buffers"
}
if {$setup >= 0 && $left == 0 && $capacitance == 0 && [llength $hold_short] == 0} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne $master} {
      lappend swaps [list $name $master]
    }
  }
  eco_info "[llength $swaps] cells take another threshold voltage"

  # split loads, hold buffers and cells of another width are placed and routed in a session
  # of their own, which checks the result and leaves no hold miss
  set resized 0
  foreach swap $swaps {
    lassign $swap name master
    set old [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    set new [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      eco_info "$name takes $master of another width than [$old getName]"
      incr resized
    }
  }
  if {[llength $::split] == 0 && $resized == 0 && [llength $holds] > 0 && $hold >= $hold_swap_floor} {
    eco_info [format "hold: %d endpoints under the target of %.1f ps keep their slack, at least %.1f ps, since no new route is made" \
      [llength $holds] $hold_target $hold]
    set holds {}
  }
  if {[llength $::split] > 0 || [llength $holds] > 0 || $resized > 0} {
    set out [open $::env(RESULTS_DIR)/5_4_changes.txt w]
    foreach swap $swaps {
      puts $out "swap [join $swap]"
    }
    foreach inst_name $::split {
      puts $out "split $inst_name"
    }
    foreach hold $holds {
      puts $out "hold [join $hold]"
    }
    puts $out "hold_floor 0.00"
    close $out
    eco_info "the loads of [llength $::split] drivers are to be split and [llength $holds] pins take delay buffers, with a new route"
    exit
  }

  # the swaps go onto a fresh copy of the routed database. This session's database holds
  # its wires in the order that the extraction gave them, and ending the global router's
  # incremental mode destroys the wires of every net on a swapped cell.
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(RESULTS_DIR)/5_3_fillcell.odb
  set routed_block [[$routed getChip] getBlock]
  foreach swap $swaps {
    lassign $swap name master
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
  }
  odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb
  exit
}

# what is left would need new cells on the paths, which the stage does not add
error [format "the threshold voltage swaps leave setup %.1f ps, hold %.1f ps (%.1f ps before), %d hold pins without room and %d slew or capacitance violations" \
  $setup $hold $hold_before [llength $hold_short] $electrical]
