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

# A weak gate in front of an SRAM pin passes a slow input edge on, and it may have no larger
# size, so repair_design leaves the pin over its limit. Such pins get a buffer beside them,
# ahead of routing. Parasitics must be estimated first.
proc buffer_slow_sram_pins {limit buffer_cell} {
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![get_property $pin is_clock]} {
        dict lappend nets [$net getName] $pin
      }
    }
    dict for {net pins} $nets {
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      if {$slew <= $limit} {
        continue
      }
      lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_buffer_$index -net_name sram_net_$index
      puts [format "sram pin buffer: %s at %.3f ns" [get_full_name [lindex $pins 0]] $slew]
      incr index
    }
  }
  puts "sram pin buffers: $index"
}
