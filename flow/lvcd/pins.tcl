# M5 straps start 0.300 into every 5.4 um of the core and take 0.312 um with their gap
proc clear_of_straps {x core_x0} {
  set phase [expr {fmod($x - $core_x0, 5.4)}]
  while {$phase > 0.20 && $phase < 0.70} {
    set x [expr {$x + 0.048}]
    set phase [expr {fmod($x - $core_x0, 5.4)}]
  }
  return $x
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# south edge, in the DMA hub's order from west to east
set south [concat [bus s_axis_tdata 128] [bus s_axis_tkeep 16] [bus m_axis_tdata 128] [bus m_axis_tuser 16] \
  s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tready]
set south_start [expr {$core_x0 + 2.0}]
set south_pitch [expr {floor(($core_x1 - 2.0 - $south_start) / [llength $south] / 0.048) * 0.048}]
set south_first [expr {0.012 + ceil(($south_start - 0.012) / 0.048) * 0.048}]
set last_x 0.0
set index 0
foreach pin $south {
  set x [clear_of_straps [expr {$south_first + $index * $south_pitch}] $core_x0]
  while {$x <= $last_x} {
    set x [clear_of_straps [expr {$x + 0.048}] $core_x0]
  }
  place_pin -pin_name $pin -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24}
  set last_x $x
  incr index
}

# west edge below the queue stack, apb and test from south to north
set west [concat [bus scan_in 8] [bus scan_out 8] scan_en test_mode presetn pclk \
  [bus apb_paddr 12] apb_psel apb_penable apb_pwrite [bus apb_pwdata 32] [bus apb_prdata 32] \
  apb_pready apb_pslverr rst_n]
set west_start [expr {$core_y0 + 2.0}]
set west_pitch [expr {floor(($stack_bottom - 2.0 - $west_start) / [llength $west] / 0.048) * 0.048}]
set west_pitch [expr {min($west_pitch, 0.960)}]
set y [expr {0.012 + ceil(($west_start - 0.012) / 0.048) * 0.048}]
foreach pin $west {
  place_pin -pin_name $pin -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024}
  set y [expr {$y + $west_pitch}]
}

# the core clock enters on M6 at half height, between two M6 straps, so that its
# trunk runs straight over the west queue stack to the middle of the core.
set clock_y [expr {$core_y0 + 0.513 + 0.672 + floor(($core_y1 - $core_y0) / 2 / 5.4) * 5.4 + 2.0}]
set clock_y [expr {0.016 + round(($clock_y - 0.016) / 0.064) * 0.064}]
place_pin -pin_name clk -layer M6 -location [list 0.12 $clock_y] -pin_size {0.24 0.032}
