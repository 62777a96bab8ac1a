set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# trunks at double spacing
# a trunk is the chain of single-load nets from a clock port to the first branching net.
# The rule doubles the spacing only: a double-width wire that meets a via's narrower
# enclosure makes a shape that is not a rectangle, which the kit forbids on M1 to M7
# (LEF58_RECTONLY), and run 14's router ended with six such markers on the trunk.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    $net setNonDefaultRule $trunk_rule
    utl::info FLW 42 "trunk net [$net getName]"
    set driver [[lindex $loads 0] getInst]
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# timing of the built tree against the port budgets at the mean arrival
source $::env(LVCD_CTS_SDC)
source $::env(LVCD_ROOT)/constraints/lvcd_flow_hold.sdc
estimate_parasitics -placement

# rising clock edge at a pin, midway between early and late, in ps at one corner.
# Arrivals are only brought up to date by a slack query, so one runs after each change.
proc clock_arrival {pin {corner slow}} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {1e12 * [dict get $times clk $corner]}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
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

# the driver pin of each net of a clock tree, from its top net down through buffers
proc tree_drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list $iterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_drivers [$output getNet]]
      }
    }
  }
  return $found
}

# sram clock pins on the register tree
# each macro clock is taken, through a buffer of its own, from the tree net that puts it
# nearest the middle of its lead window. The lead is counted at SS from the mean arrival
# at the registers that drive the macro inputs.
set sram_buffer [$db findMaster BUFx12_ASAP7_75t_L]

# the delay through the macro buffer grows with the wire from the chosen driver
proc best_candidate {candidates goal per_um} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate iterm net arrival distance
    set miss [expr {abs($arrival + 20.0 + $per_um * $distance - $goal)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss {*}$candidate]
    }
  }
  return [lrange $best 1 end]
}

# behind a tree buffer the macro buffer stands halfway to the macro pin, which halves
# the delay of the long wire. Behind a clock gate it stands at the gate, whose weak
# output would be slowed by half that wire.
proc hang {buffer macro candidate} {
  lassign $candidate iterm net
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [[$iterm getInst] getLocation] x y
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lassign [[$macro findITerm clk] getAvgXY] -> pin_x pin_y
    set x [expr {($x + $pin_x) / 2}]
    set y [expr {($y + $pin_y) / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

sta::worst_slack_cmd max
set plans {}
dict for {name source} $::sram_clock_nets {
  set inst [$block findInst $name]
  set macro [sta::find_instance [string map {\\ {}} $name]]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set launch {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {![get_property $pin is_register_clock]} continue
    if {[clock_arrival $pin] ne ""} {
      lappend launch $pin
    }
  }
  if {![llength $launch]} {
    utl::error FLW 43 "no register drives the inputs of $name"
  }

  # candidates are tree nets below a cell output, the trunks left out
  lassign [[$inst findITerm clk] getAvgXY] -> pin_x pin_y
  set candidates {}
  foreach candidate [tree_drivers [$block findNet $source]] {
    lassign $candidate iterm net
    if {[$net getNonDefaultRule] eq $trunk_rule} continue
    set arrival [clock_arrival [sta_pin $iterm]]
    if {$arrival eq ""} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    lappend candidates [list $iterm $net $arrival $distance]
  }
  if {![llength $candidates]} {
    utl::error FLW 45 "no clock tree net found for $name below $source"
  }

  lappend plans [list $inst $macro $inputs $launch $candidates]
}

# first guess at a lead of 40 ps with a typical wire delay
set hung {}
set index 0
foreach plan $plans {
  lassign $plan inst macro inputs launch candidates
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block sram_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm clk] connect $buffer_net
  set launch_mean [mean [lmap pin $launch {clock_arrival $pin}]]
  set choice [best_candidate $candidates [expr {$launch_mean - 40.0}] 0.6]
  hang $buffer $inst $choice
  lappend hung [list $inst $buffer $choice]
  incr index
}

# lead windows
# a later macro clock gains input setup at SS and output hold at FF, and loses input
# hold at FF and output setup at SS. Each slack, less its margin, moves one edge of
# the window. FF leads are scaled to SS by the ratio of the registers' arrivals.
set setup_margin 10.0
set hold_margin 10.0
estimate_parasitics -placement
sta::worst_slack_cmd max
set windows {}
foreach plan $plans {
  lassign $plan inst macro inputs launch
  set clock_pin [sta_pin [$inst findITerm clk]]
  foreach corner {slow fast} {
    set launch_at($corner) [mean [lmap pin $launch {clock_arrival $pin $corner}]]
    set lead($corner) [expr {$launch_at($corner) - [clock_arrival $clock_pin $corner]}]
  }
  set scale [expr {$launch_at(fast) / $launch_at(slow)}]
  set slack(input_setup) [worst_slack [find_timing_paths -to $inputs -path_delay max -scenes slow -group_path_count 1]]
  set slack(input_hold) [worst_slack [find_timing_paths -to $inputs -path_delay min -scenes fast -group_path_count 1]]
  set slack(output_setup) [worst_slack [find_timing_paths -from $macro -path_delay max -scenes slow -group_path_count 1]]
  set slack(output_hold) [worst_slack [find_timing_paths -from $macro -path_delay min -scenes fast -group_path_count 1]]
  foreach kind [array names slack] {
    if {$slack($kind) eq ""} {
      utl::error FLW 46 "no $kind path at [$inst getName]"
    }
  }
  set latest [expr {min($lead(slow) + $slack(input_setup) - $setup_margin,
                        ($lead(fast) + $slack(output_hold) - $hold_margin) / $scale)}]
  set earliest [expr {max(($lead(fast) - $slack(input_hold) + $hold_margin) / $scale,
                          $lead(slow) - $slack(output_setup) + $setup_margin)}]
  set aim [expr {($earliest + $latest) / 2}]

  # an empty window takes its earliest edge. Setup at the macro inputs is still open
  # to repair there, while hold would need delay on hundreds of macro inputs.
  if {$earliest > $latest} {
    utl::warn FLW 47 [format "%s: lead window is empty, %.1f to %.1f ps, so the lead is held at %.1f ps" \
      [$inst getName] $earliest $latest $earliest]
    set aim $earliest
  }
  set goal [expr {$launch_at(slow) - $aim}]
  dict set windows $inst [list $earliest $latest $launch_at(slow) $goal]
}

# two corrections with the wire delay that each macro really sees. The delay model is
# rough between near and far drivers, so each macro keeps the best choice measured.
set kept {}
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set corrected {}
  foreach plan $plans entry $hung {
    lassign $plan inst macro inputs launch candidates
    lassign $entry inst buffer choice
    set goal [lindex [dict get $windows $inst] 3]
    set reached [clock_arrival [sta_pin [$inst findITerm clk]]]
    set miss [expr {abs($reached - $goal)}]
    if {![dict exists $kept $inst] || $miss < [lindex [dict get $kept $inst] 0]} {
      dict set kept $inst [list $miss $choice]
    }
    if {$pass == 2} {
      hang $buffer $inst [lindex [dict get $kept $inst] 1]
      continue
    }
    lassign $choice -> -> arrival distance
    set per_um [expr {max(0.1, ($reached - $arrival - 20.0) / max($distance, 5.0))}]
    set choice [best_candidate $candidates $goal $per_um]
    hang $buffer $inst $choice
    lappend corrected [list $inst $buffer $choice]
  }
  set hung $corrected
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach plan $plans {
  set inst [lindex $plan 0]
  lassign [dict get $windows $inst] earliest latest launch_mean goal
  set choice [lindex [dict get $kept $inst] 1]
  set reached [clock_arrival [sta_pin [$inst findITerm clk]]]
  utl::info FLW 44 [format "%s on %s: clock %.1f ps, launching registers %.1f ps, lead %.1f ps, window %.1f to %.1f ps" \
    [$inst getName] [[lindex $choice 1] getName] $reached $launch_mean [expr {$launch_mean - $reached}] $earliest $latest]
}
detailed_placement

# scan chains in tree order
source $::env(LVCD_FLOW)/lvcd/restitch.tcl

# repair against the tree
# hold repair at the inputs of a queue macro whose clock cannot lead goes round without
# gain, so the repair is bounded.
estimate_parasitics -placement
repair_timing_helper -max_iterations 3000
detailed_placement
check_placement -verbose
