# the platform estimates clock wires at 51 ohm/um, while the tree runs on M5 and above
set_wire_rc -clock -layer M5

# sram clock pins off the tree
# the tree builder would give the macros a tree of their own, balanced apart from the
# registers. Their pins are taken off here and hung on the register tree once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 40 "[$inst getName] has no clock net"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $clock_pin disconnect
}
utl::info FLW 41 "took [dict size $::sram_clock_nets] sram clock pins off the tree"

