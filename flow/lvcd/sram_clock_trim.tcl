source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

# global route again, for the parasitics and the incremental routes below
source $::env(LVCD_FLOW)/lvcd/grt_pre.tcl
pin_access
global_route -congestion_iterations 30
set_propagated_clock [all_clocks]

# sram clock trim
# the tree step hangs the macro clocks about 60 ps early from placement estimates, and
# routing moves them earlier still (run 12: column banks 115 ps before the lanes' word
# registers, inputs 33 ps short of setup, outputs 200 to 650 ps to spare). A macro short of
# setup at its inputs gets one more buffer ahead of its clock buffer a round, while half the
# gap to its output setup slack, and its input hold slack less a kept margin, allow it.

set trim_setup_margin 30.0
set trim_hold_keep 60.0
set trim_step 25.0
set trim_rounds 4
set trim_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc trim_pins {macro direction} {
  return [get_pins -of_objects $macro -filter "direction == $direction"]
}

# worst slack in ps of the paths found, or a large figure when there are none
proc trim_slack {paths} {
  if {![llength $paths]} {
    return 1e6
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

proc trim_measure {macro} {
  set inputs [trim_pins $macro input]
  set outputs [trim_pins $macro output]
  set in_setup [trim_slack [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]
  set out_setup [trim_slack [find_timing_paths -through $outputs -path_delay max -group_path_count 1]]
  set in_hold 1e6
  foreach corner {slow fast} {
    set slack [trim_slack [find_timing_paths -to $inputs -path_delay min -scenes $corner \
      -group_path_count 1]]
    set in_hold [expr {min($in_hold, $slack)}]
  }
  return [list $in_setup $out_setup $in_hold]
}

# the clock buffer of a macro is the driver of its clock pin's net
proc trim_clock_buffer {inst} {
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 70 "no driver on the clock of [$inst getName]"
}

# one more buffer between the tree net and the macro's clock buffer, in the same place
proc trim_add {inst index} {
  set block [ord::get_db_block]
  set buffer [trim_clock_buffer $inst]
  set input [$buffer findITerm A]
  set tree_net [$input getNet]
  set name "sram_clock_delay_${index}"
  set delay [odb::dbInst_create $block $::trim_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$delay findITerm A] connect $tree_net
  [$delay findITerm Y] connect $net
  lassign [$buffer getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

set trim_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend trim_macros $inst
  }
}

set trim_count 0
for {set round 0} {$round <= $trim_rounds} {incr round} {
  estimate_parasitics -global_routing
  set chosen {}
  foreach inst $trim_macros {
    set macro [sta::find_instance [string map {\\ {}} [$inst getName]]]
    lassign [trim_measure $macro] in_setup out_setup in_hold
    utl::info FLW 71 [format "round %d %s: input setup %.1f ps, output setup %.1f ps, input hold %.1f ps" \
      $round [$inst getName] $in_setup $out_setup $in_hold]
    if {$in_setup >= $trim_setup_margin} continue
    set room [expr {min(($out_setup - $in_setup) / 2.0, $in_hold - $trim_hold_keep)}]
    if {$room >= $trim_step} {
      lappend chosen $inst
    }
  }
  if {![llength $chosen] || $round == $trim_rounds} break
  global_route -start_incremental
  foreach inst $chosen {
    trim_add $inst $trim_count
    incr trim_count
  }
  detailed_placement
  global_route -end_incremental
}
utl::info FLW 72 "added $trim_count buffers ahead of the sram clock buffers"
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
