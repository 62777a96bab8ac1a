source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# margins in ps
set setup_margin 12
set hold_margin 3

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

# the driver of each pin over its slew limit takes the faster threshold voltage of its own
# cell (mode vt), or else the next stronger drive of its family (mode drive).
# repair_design can't serve on the routed database: it estimates every net from the
# global route and stops (RSZ-0074) where a net's guides miss some of its pins.
proc repair_slew_drivers {mode} {
  for {set round 0} {$round < 3} {incr round} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      return
    }
    set drivers {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        eco_info "slew violation on port $name is left"
        continue
      }
      foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
          set inst [get_cells -of_objects $candidate]
          dict set drivers [get_full_name $inst] $inst
        }
      }
    }
    set changed 0
    dict for {inst_name inst} $drivers {
      set cell [get_lib_cells -of_objects $inst]
      if {[llength [cell_drive [get_name $cell]]] == 0} {
        eco_info "no drive strength in the name of $inst_name ([get_name $cell])"
        continue
      }
      lassign [cell_drive [get_name $cell]] family drive vt
      set best {}
      set best_drive 0
      foreach equiv [get_lib_cells */${family}x*_ASAP7_75t_*] {
        if {![sta::equiv_cells $cell $equiv]} continue
        set equiv_name [get_name $equiv]
        if {[regexp {x1p|xp} $equiv_name]} continue
        if {[llength [cell_drive $equiv_name]] == 0} continue
        lassign [cell_drive $equiv_name] equiv_family equiv_drive equiv_vt
        if {$equiv_family ne $family} continue
        if {$mode eq "vt"} {
          if {$vt eq "R" && $equiv_vt eq "L" && $equiv_drive == $drive} {
            set best $equiv_name
          }
          continue
        }
        if {$equiv_vt ne $vt || $equiv_drive <= $drive} continue
        if {$best eq "" || $equiv_drive < $best_drive} {
          set best $equiv_name
          set best_drive $equiv_drive
        }
      }
      if {$best eq ""} {
        eco_info "no $mode change for $inst_name ([get_name $cell])"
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

# threshold voltage swaps first, which keep every footprint, pin and wire. Only what they
# leave is repaired with new drives and cells, and only that takes a new route. The
# global router must be in incremental mode during any cell swap, whose callback
# otherwise crashes (SIGSEGV in GlobalRouter::addDirtyNet).
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose
repair_slew_drivers vt
lassign [timing_summary "after threshold voltage swaps"] setup hold electrical
if {$setup >= 0 && $electrical == 0 && $hold >= min(0.0, $hold_before)} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne $master} {
      lappend swaps [list $name $master]
    }
  }
  eco_info "[llength $swaps] cells take another threshold voltage, and no change needs a new route"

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

remove_fillers

# setup by resizing only, so that every net keeps its pins and its extracted parasitics
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -verbose
timing_summary "after setup resizing"
repair_slew_drivers drive
timing_summary "after slew repair"
repair_timing -hold -hold_margin $hold_margin -verbose
timing_summary "after hold repair"

# a trunk net with a Rect Only marker keeps double spacing at the default width. A
# double-width wire that meets a via's narrower enclosure is no rectangle, which the kit
# forbids on M1 to M7 (LEF58_RECTONLY).
set spacing_rule [$block findNonDefaultRule clock_trunk_spacing]
set rect_nets {}
foreach marker [read_markers $reports/5_route_drc.rpt] {
  lassign $marker type sources
  if {$type ne "Rect Only"} continue
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
      error "Rect Only marker on unknown net $name"
    }
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[lsearch -exact $rect_nets $net] < 0} {
      lappend rect_nets $net
    }
  }
}
if {[llength $rect_nets] > 0 && $spacing_rule eq "NULL"} {
  create_ndr -name clock_trunk_spacing -spacing {M5:M7 *2}
  set spacing_rule [$block findNonDefaultRule clock_trunk_spacing]
}
foreach net $rect_nets {
  eco_info "[$net getName]: trunk rule with double spacing only"
  $net setNonDefaultRule $spacing_rule
}

# legalize new and resized cells only
set changed {}
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_info "added $added cells, resized $resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute the nets of changed and moved cells and the trunk nets above
set moved 0
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched [expr {[lsearch -exact $changed $inst] >= 0}]
  if {!$touched && [dict exists $before $name] &&
      [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
    set touched 1
  }
  if {!$touched} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set reroute [$net getName] $net
  }
}
foreach net $rect_nets {
  dict set reroute [$net getName] $net
}
eco_info "moved $moved cells; rerouting [dict size $reroute] nets"
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# detailed route, which keeps the untouched wires, and antenna repair
set route_args [list -output_drc $reports/5_4_route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/5_4_route_eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
set markers_after [marker_count $reports/5_4_route_eco_drc.rpt]
eco_info "router markers after the ECO: $markers_after (before $markers_before)"
if {$markers_after > $markers_before} {
  error "the ECO raised the router markers from $markers_before to $markers_after"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
