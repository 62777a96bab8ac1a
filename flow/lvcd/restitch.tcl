set block [ord::get_db_block]
set chains 8

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  return [$iterm getNet]
}

proc scan_input {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [$inst findITerm D]
  }
  return [$inst findITerm SI]
}

# the scan or lockup inputs below a net, through buffers
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend loads $inst
      } elseif {[string match BUF* $master] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $loads
}

# chains as they stand
set traced {}
set flop_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_buffer [$block findInst scan_in_buffer_$chain]
  if {$port_buffer eq "NULL" || [$block findInst scan_out_buffer_$chain] eq "NULL"} {
    utl::error FLW 70 "chain $chain has no port buffers"
  }
  set elements {}
  set net [output_net $port_buffer]
  while {1} {
    set loads [scan_loads $net]
    if {![llength $loads]} break
    set inst [lindex $loads 0]
    if {[llength $loads] > 1 || [info exists on_chain($inst)]} {
      utl::error FLW 71 "chain $chain forks or loops after [llength $elements] elements"
    }
    set on_chain($inst) 1
    lappend elements $inst
    set net [scan_output $inst]
  }
  set apb {}
  set lockup ""
  set core $elements
  set latch [lsearch -glob -all [lmap inst $elements {[$inst getMaster] getName}] DLL*]
  if {[llength $latch] > 1} {
    utl::error FLW 72 "chain $chain has [llength $latch] lockup latches"
  }
  if {[llength $latch]} {
    set apb [lrange $elements 0 [expr {$latch - 1}]]
    set lockup [lindex $elements $latch]
    set core [lrange $elements [expr {$latch + 1}] end]
  }
  if {![llength $core]} {
    utl::error FLW 73 "chain $chain holds no core flops"
  }
  incr flop_count [expr {[llength $apb] + [llength $core]}]
  lappend traced [list $apb $lockup $core]
}
set scan_flops [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
if {$flop_count != $scan_flops} {
  utl::error FLW 74 "the chains hold $flop_count of $scan_flops scan flops"
}

# clock arrival of a flop in ps, at the fast corner where there is one
sta::worst_slack_cmd min
proc flop_clock_arrival {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
  if {![dict size $times]} {
    return 0.0
  }
  set corners [lindex [dict values $times] 0]
  set corner [expr {[dict exists $corners fast] ? "fast" : [lindex [dict keys $corners] 0]}]
  return [expr {1e12 * [dict get $corners $corner]}]
}

# the nets from a leaf net up through buffers and clock gates to the clock port
proc tree_path {net} {
  set path {}
  while {$net ne "NULL" && [lsearch -exact $path $net] < 0} {
    lappend path $net
    if {[llength [$net getBTerms]]} break
    set input ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach candidate [[$iterm getInst] getITerms] {
        if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
          set input $candidate
        }
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return [lreverse $path]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# leaves depth first, the later of two sibling branches first. A link between branches
# then launches late and captures early, which is the safe side for hold.
proc visit {node children arrival groups} {
  set order {}
  if {[dict exists $groups $node]} {
    lappend order $node
  }
  if {[dict exists $children $node]} {
    set keyed [lmap child [dict get $children $node] {list [dict get $arrival $child] $child}]
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      lappend order {*}[visit [lindex $entry 1] $children $arrival $groups]
    }
  }
  return $order
}

# one domain's part of a chain, leaf by leaf, nearest neighbour within a leaf
proc tree_order {flops start} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set children {}
  set sums {}
  set roots {}
  dict for {leaf members} $groups {
    set total 0.0
    foreach flop $members {
      set total [expr {$total + $::flop_arrival($flop)}]
    }
    set mean [expr {$total / [llength $members]}]
    set path [tree_path $leaf]
    if {[lsearch -exact $roots [lindex $path 0]] < 0} {
      lappend roots [lindex $path 0]
    }
    foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
      if {![dict exists $children $parent] || [lsearch -exact [dict get $children $parent] $child] < 0} {
        dict lappend children $parent $child
      }
    }
    foreach node $path {
      dict lappend sums $node $mean
    }
  }
  set arrival {}
  dict for {node means} $sums {
    dict set arrival $node [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  }
  set leaves {}
  foreach root $roots {
    lappend leaves {*}[visit $root $children $arrival $groups]
  }

  set ordered {}
  lassign $start x y
  foreach leaf $leaves {
    set left [dict get $groups $leaf]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach flop $left {
        lassign [location $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $flop
      lassign [location $flop] x y
    }
  }
  return $ordered
}

# links between scan flops whose clock pins hang on different nets, links whose capture
# clock arrives after the launch clock, and their length in um
proc link_figures {flops} {
  set crossing 0
  set late 0
  set length 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
      incr crossing
    }
    if {$::flop_arrival($capture) > $::flop_arrival($launch) + 1.0} {
      incr late
    }
    lassign [location $launch] x0 y0
    lassign [location $capture] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $crossing $late [ord::dbu_to_microns $length]]
}

foreach entry $traced {
  lassign $entry apb lockup core
  foreach flop [concat $apb $core] {
    set ::flop_arrival($flop) [flop_clock_arrival $flop]
  }
}

# new order
# each chain keeps its flops, ports and lockup latch. The stitch ran before the tree
# existed, so its order crosses leaf nets wherever neighbours hang on different leaves.
set plans {}
set totals {0 0 0 0 0}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $traced $chain] apb lockup core
  set head [expr {[llength $apb] ? [lindex $apb 0] : [lindex $core 0]}]
  set new_apb {}
  if {[llength $apb]} {
    set new_apb [tree_order $apb [location $head]]
    set core_start [location [lindex $new_apb end]]
  } else {
    set core_start [location $head]
  }
  set new_core [tree_order $core $core_start]

  # no chain may end on the first stage of a synchronizer
  if {[regexp {\.stage1\M} [[lindex $new_core end] getName]] && [llength $new_core] > 1} {
    set new_core [lreplace $new_core end-1 end [lindex $new_core end] [lindex $new_core end-1]]
  }

  set links [expr {[llength $apb] + [llength $core] - 1 - ([llength $apb] > 0)}]
  set figures {}
  foreach part [list $apb $core $new_apb $new_core] {
    lappend figures [link_figures $part]
  }
  lassign [lmap index {0 1 2} {expr {[lindex $figures 0 $index] + [lindex $figures 1 $index]}}] before late_before length_before
  lassign [lmap index {0 1 2} {expr {[lindex $figures 2 $index] + [lindex $figures 3 $index]}}] after late_after length_after
  utl::info FLW 75 [format "chain %d: %d flops, links across leaf nets %d before and %d after, capturing late %d and %d, wire %.0f um and %.0f um" \
    $chain [expr {[llength $apb] + [llength $core]}] $before $after $late_before $late_after $length_before $length_after]
  set totals [lmap total $totals add [list $links $before $after $late_before $late_after] {expr {$total + $add}}]
  lappend plans [list $new_apb $lockup $new_core]
}
lassign $totals links before after late_before late_after
utl::info FLW 76 "restitched $flop_count flops with $links links within a domain, $before across leaf nets before and $after after, $late_before capturing late before and $late_after after"

# rewiring
# every scan input is taken off its net and put straight on the output of the element
# before it. The buffers left without a load are removed, so that the repair that
# follows starts from the new links alone.
set ::released {}
proc move_input {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    lappend ::released [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_beside {inst near} {
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# long links
# a link longer than 20 um is driven through a buffer beside its launch flop. Without it the
# wire loads the flop's functional output, which in run 16 put 435 register and macro inputs
# over the setup limit.
set link_limit [ord::microns_to_dbu 20.0]
set link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
proc link_buffer {block master net launch index} {
  set buffer [odb::dbInst_create $block $master scan_link_buffer_$index]
  set output [odb::dbNet_create $block scan_link_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_beside $buffer $launch
  return $output
}

for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $plans $chain] new_apb lockup new_core
  set elements [concat $new_apb [expr {$lockup eq "" ? {} : [list $lockup]}] $new_core]
  if {$lockup ne ""} {
    place_beside $lockup [lindex $new_apb end]
  }
  set port_buffer [$block findInst scan_in_buffer_$chain]
  set net [output_net $port_buffer]
  set previous ""
  foreach element $elements {
    if {$previous ne ""} {
      lassign [location $previous] x0 y0
      lassign [location $element] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $link_limit} {
        set net [link_buffer $block $link_master $net $previous $buffered]
        incr buffered
      }
    }
    move_input [scan_input $element] $net
    set net [scan_output $element]
    set previous $element
  }
  set out_buffer [$block findInst scan_out_buffer_$chain]
  move_input [$out_buffer findITerm A] $net

  place_beside $port_buffer [lindex $elements 0]
  place_beside $out_buffer [lindex $elements end]
}

set removed 0
set released $::released
while {[llength $released]} {
  set released [lassign $released name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads || [llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  if {![string match BUF* [[$driver getMaster] getName]] || [string match scan_*_buffer_* [$driver getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend released [$input getName]
  }
}
utl::info FLW 77 "removed $removed buffers left without a load, buffered $buffered links longer than 20 um"
global_connect
detailed_placement
