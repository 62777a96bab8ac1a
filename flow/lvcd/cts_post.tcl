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
estimate_parasitics -placement

# mean of the late and early arrival of the rising clock edge at a pin, slow corner, in ps.
# Arrivals are only brought up to date by a slack query, so one runs after each change.
proc clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {1e12 * [dict get $times clk slow]}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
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
# each macro clock is taken from the tree net whose arrival is closest to 60 ps before
# the mean arrival at the registers that drive the macro inputs, through a buffer of its own.
set lead 60.0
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
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {![get_property $pin is_register_clock]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend launch $arrival
    }
  }
  if {![llength $launch]} {
    utl::error FLW 43 "no register drives the inputs of $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]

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

  lappend plans [list $inst $candidates $mean]
}

# first guess with a typical wire delay
set hung {}
set index 0
foreach plan $plans {
  lassign $plan inst candidates mean
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block sram_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm clk] connect $buffer_net
  set goal [expr {$mean - $lead}]
  set choice [best_candidate $candidates $goal 0.6]
  hang $buffer $inst $choice
  lappend hung [list $inst $buffer $candidates $goal $mean $choice]
  incr index
}

# two corrections with the wire delay that each macro really sees. The delay model is
# rough between near and far drivers, so each macro keeps the best choice measured.
set kept {}
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set corrected {}
  foreach entry $hung {
    lassign $entry inst buffer candidates goal mean choice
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
    lappend corrected [list $inst $buffer $candidates $goal $mean $choice]
  }
  set hung $corrected
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $plans {
  lassign $entry inst candidates mean
  set choice [lindex [dict get $kept $inst] 1]
  set reached [clock_arrival [sta_pin [$inst findITerm clk]]]
  utl::info FLW 44 [format "%s on %s: clock %.1f ps, launching registers %.1f ps, lead %.1f ps" \
    [$inst getName] [[lindex $choice 1] getName] $reached $mean [expr {$mean - $reached}]]
}
detailed_placement

# repair against the tree
# hold repair at the inputs of a queue macro whose clock cannot lead goes round without
# gain, so the repair is bounded.
estimate_parasitics -placement
repair_timing_helper -max_iterations 3000
detailed_placement
check_placement -verbose
