read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target [expr {($cell_area + $macro_area) / ($::env(UTILIZATION) / 100.0)}]

# the macros flush with the north core edge sit on the 0.048 um M4 track grid only when
# the core top does, which takes a multiple of 8 rows above a margin of 2.16 um. The top
# margin takes up the rest, so that the outline is exactly ASPECT to one. One 8-row step
# moves the top margin by about 4.3 um, so the window for it is 16 rows wide.
set row 0.270
set site 0.054
set margin 2.160
set found 0
for {set rows 80} {$rows < 8000} {incr rows 8} {
  set core_height [expr {$rows * $row}]
  set core_width [expr {round($target / $core_height / $site) * $site}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {round(1000 * $die_width / $::env(ASPECT)) / 1000.0}]
  set top_margin [expr {$die_height - $margin - $core_height}]
  if {$top_margin >= 1.080 && $top_margin < 1.080 + 16 * $row} {
    set found 1
    break
  }
}
if {!$found} {
  utl::error FLW 20 "no core of 8-row steps fits an outline of $::env(ASPECT) to one"
}

set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
utl::info FLW 21 [format "cells %.1f um2, macros %.1f um2, core %.3f by %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]

set out [open $::env(RESULTS_DIR)/core_size.txt w]
puts $out [format "0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
