# ldm_top pins on the south edge, in the packet processor's order from west to east

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set west_pins [concat \
  [bits scan_in 8] \
  [bits desc_side 16] \
  [bits desc_data 256] \
  desc_valid desc_ready \
  rst_n test_mode]

set east_pins [concat \
  scan_en \
  res_ready res_valid \
  [bits res_data 128] \
  [bits scan_out 8]]

set placed [concat $west_pins clk $east_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

# Metal2 pins, with the clock at the middle of the spine. The descriptor side takes every second
# track to stay in the spine's west half, and the result side every fourth track.
set track 0.48
set west_pitch 0.96
set east_pitch 1.92
set clock_x [expr {round(($spine_x0 + $spine_x1) / 2.0 / $track) * $track}]
set clock_gap 4.8

proc place_south {name x} {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.26 1.0} \
    -force_to_die_boundary
}

place_south clk $clock_x

set x [expr {$clock_x - $clock_gap}]
foreach name [lreverse $west_pins] {
  place_south $name $x
  set x [expr {$x - $west_pitch}]
}
set west_end [expr {$x + $west_pitch}]

set x [expr {$clock_x + $clock_gap}]
foreach name $east_pins {
  place_south $name $x
  set x [expr {$x + $east_pitch}]
}
set east_end [expr {$x - $east_pitch}]

if {$west_end < $spine_x0 || $east_end > $spine_x1} {
  error [format "pins run from %.2f to %.2f, outside the spine %.2f to %.2f" \
    $west_end $east_end $spine_x0 $spine_x1]
}
puts [format "pins from %.2f to %.2f, clock at %.2f" $west_end $east_end $clock_x]
