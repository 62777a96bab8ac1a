set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]

set site 0.054
set channel 20.0
set edge_gap 14.0
# gap between the stacked lane queues. The lowest pin of a queue macro lies 48 nm above its
# bottom edge, and the macro below covers M4 up to that edge; the kit wants 72 nm between
# a wide shape and a wire (M4 spacing table), so abutted queues left a spacing marker at
# each pin (run 14). Six M4 pitches keep every pin on the M4 track grid.
set stack_gap 0.288

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc bounds {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# soft blockage over the channel between the facing pin edges of two macros
proc channel_between {west east} {
  lassign [bounds $west] -> west_bottom west_right west_top
  lassign [bounds $east] east_left east_bottom -> east_top
  create_blockage -soft -region [list $west_right [expr {max($west_bottom, $east_bottom)}] \
    $east_left [expr {min($west_top, $east_top)}]]
}

# find the macros
set queue {}
set column {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    dict set queue $lane $inst
  } elseif {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    dict set column $bank $inst
  } else {
    utl::error FLW 1 "macro $name is neither a lane queue nor a column bank"
  }
}
if {[dict size $column] != 4 || [dict size $queue] < 6 || [dict size $queue] > 8} {
  utl::error FLW 2 "expected 4 column banks and 6 to 8 lane queues, found [dict size $column] and [dict size $queue]"
}
set queue_width [ord::dbu_to_microns [[[dict get $queue 0] getMaster] getWidth]]
set queue_height [ord::dbu_to_microns [[[dict get $queue 0] getMaster] getHeight]]
set column_width [ord::dbu_to_microns [[[dict get $column 0] getMaster] getWidth]]
set column_height [ord::dbu_to_microns [[[dict get $column 0] getMaster] getHeight]]

# column buffer
# each ping-pong half is a pair whose pin edges face across one channel, and the two
# pairs stand back to back in the middle of the south half, above the packer.
set pair_width [expr {2 * $column_width + $channel}]
set column_x [snap [expr {$middle_x - $pair_width}] $core_x0 $site]
set column_y [expr {$core_y0 + $edge_gap}]
foreach half {0 1} {
  set left [expr {$column_x + $half * $pair_width}]
  set right [expr {$left + $column_width + $channel}]
  place [dict get $column [expr {2 * $half}]] $left $column_y MY
  place [dict get $column [expr {2 * $half + 1}]] $right $column_y R0
  channel_between [dict get $column [expr {2 * $half}]] [dict get $column [expr {2 * $half + 1}]]
}

# lane queues, three a side flush with the west and east edges, any others as the north pair
set lanes [dict size $queue]
set west_lanes {0 1 2}
set east_lanes {}
for {set lane [expr {$lanes - 3}]} {$lane < $lanes} {incr lane} {
  lappend east_lanes $lane
}
set north_lanes {}
for {set lane 3} {$lane < $lanes - 3} {incr lane} {
  lappend north_lanes $lane
}
set stack_bottom [expr {$core_y1 - 3 * $queue_height - 2 * $stack_gap}]
foreach lane $west_lanes {
  set y [expr {$stack_bottom + $lane * ($queue_height + $stack_gap)}]
  place [dict get $queue $lane] $core_x0 $y MY
}
set row 1
foreach lane $east_lanes {
  set y [expr {$core_y1 - $row * $queue_height - ($row - 1) * $stack_gap}]
  place [dict get $queue $lane] [expr {$core_x1 - $queue_width}] $y R0
  incr row
}
lassign [bounds [dict get $queue 0]] -> west_bottom west_edge
create_blockage -soft -region [list $west_edge $west_bottom [expr {$west_edge + $channel}] $core_y1]
lassign [bounds [dict get $queue [lindex $east_lanes end]]] east_edge east_bottom
create_blockage -soft -region [list [expr {$east_edge - $channel}] $east_bottom $east_edge $core_y1]

# north pair, facing across one shared channel
if {[llength $north_lanes] > 0} {
  set north_y [expr {$core_y1 - $queue_height}]
  set north_left [snap [expr {$middle_x - $channel / 2 - $queue_width}] $core_x0 $site]
  set north_right [expr {$north_left + $queue_width + $channel}]
  place [dict get $queue [lindex $north_lanes 0]] $north_left $north_y MY
  if {[llength $north_lanes] > 1} {
    place [dict get $queue [lindex $north_lanes 1]] $north_right $north_y R0
    channel_between [dict get $queue [lindex $north_lanes 0]] [dict get $queue [lindex $north_lanes 1]]
  }
}

# ingest and register file at low density
# these two regions take most late changes, so placement leaves them half empty.
set density 0.45
set register_file_x [expr {$core_x0 + 0.25 * ($column_x - $core_x0)}]
create_blockage -max_density [expr {100 * $density}] -region [list $core_x0 $core_y0 $register_file_x $stack_bottom]
create_blockage -max_density [expr {100 * $density}] -region [list $register_file_x $core_y0 $column_x $stack_bottom]

source [file join [file dirname [info script]] pins.tcl]
