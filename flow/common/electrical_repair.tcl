# Slew and capacitance repair for the ECO stages. repair_design also splits every net over the
# kit's fanout limit of 8, and OpenSTA counts antenna diodes as fanout, so it split diode-laden
# nets with sg13g2_buf_1 cells, one of which cost the slice's scan_en tree 0.4 ns. Here only real
# misses are mended: a driver over its limit is sized up, and a load pin with a slow edge gets a
# buffer beside it.

proc electrical_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc size_up {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return 0
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [llength [get_lib_cells -quiet */$stem$larger]] > 0} {
      replace_cell $inst [lindex [get_lib_cells */$stem$larger] 0]
      puts "electrical repair: [get_full_name $inst] $master to $stem$larger"
      return 1
    }
  }
  return 0
}

proc repair_electrical {buffer_cell} {
  set mended 0
  set index 0
  foreach check {max_capacitance max_slew} {
    foreach name [electrical_violators $check] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        incr mended [size_up [get_cells -of_objects $pin]]
      } else {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name slew_buffer_$index -net_name slew_net_$index
        puts "electrical repair: buffer slew_buffer_$index at $name"
        incr index
        incr mended
      }
    }
  }
  puts "electrical repair: $mended pins mended"
}
