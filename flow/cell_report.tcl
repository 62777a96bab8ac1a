read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macros }
  switch -glob -- $name {
    DFF* - SDF* { return flops }
    DHL* - DLL* { return latches }
    ICG* { return clock_gates }
    BUF* - HB* { return buffers }
    INV* { return inverters }
    TAPCELL* - FILLER* - DECAP* { return physical }
    TIE* { return ties }
  }
  return logic
}

set classes {flops latches clock_gates logic buffers inverters ties physical macros}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $master]
  incr count($class)
  set area($class) [expr {$area($class) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

file mkdir $::env(REPORTS_DIR)
set out [open $::env(REPORTS_DIR)/$::env(STAGE).cells.txt w]
set total 0
set total_area 0.0
puts $out [format "%-12s %8s %12s" class cells area_um2]
foreach class $classes {
  puts $out [format "%-12s %8d %12.1f" $class $count($class) $area($class)]
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts $out [format "%-12s %8d %12.1f" total $total $total_area]
close $out
puts [read [open $::env(REPORTS_DIR)/$::env(STAGE).cells.txt]]
