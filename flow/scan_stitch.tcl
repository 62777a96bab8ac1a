# eight chains are stitched by location after global placement. The APB-domain flops
# head chain 0 and hand over to the core domain through a lockup latch, and the chains
# are balanced to within one flop. SDFH has QN only, so every stage inverts.
set db [ord::get_db]
set block [ord::get_db_block]
set chains 8
set band 10.0

proc bterm_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# snake order over horizontal bands, west to east in even bands
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# a buffer between a port net and the chain, placed beside the flop it serves
proc port_buffer {block master name from to near} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc connect_si {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# scan flops by clock domain
set apb_clock [bterm_net $block pclk]
set apb_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq $apb_clock} {
    lappend apb_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set apb_flops [snake $apb_flops $band]
set core_flops [snake $core_flops $band]
set total [expr {[llength $apb_flops] + [llength $core_flops]}]

# cut the core flops into chains, chain 0 after the apb flops
set chain_flops {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$chain == 0} {
    set length [expr {$length - [llength $apb_flops]}]
  }
  lappend chain_flops [lrange $core_flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $chain_flops $chain]

  # no chain may end on the first stage of a synchronizer
  set last [lindex $flops end]
  if {[regexp {\.stage1\M} [$last getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set head [expr {$chain == 0 && [llength $apb_flops] ? [lindex $apb_flops 0] : [lindex $flops 0]}]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  port_buffer $block $buffer_master scan_in_buffer_$chain [bterm_net $block "scan_in\[$chain\]"] $previous $head
  if {$chain == 0 && [llength $apb_flops]} {
    foreach flop $apb_flops {
      connect_si $flop $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_0]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect $apb_clock
    set previous [odb::dbNet_create $block scan_lockup_0_q]
    [$lockup findITerm Q] connect $previous
    lassign [[lindex $apb_flops end] getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
  }
  foreach flop $flops {
    connect_si $flop $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # the chain output replaces the tie that the RTL leaves on scan_out
  set out_net [bterm_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  port_buffer $block $buffer_master scan_out_buffer_$chain $previous $out_net [lindex $flops end]

  utl::info FLW 30 "chain $chain: [expr {[llength $flops] + ($chain == 0 ? [llength $apb_flops] : 0)}] flops"
}
global_connect
