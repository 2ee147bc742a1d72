# One level in one mode at one corner: the clock arrival at each port's registers, and the mode's
# constraints as the timer resolves them
source flow/common/port_registers.tcl

read_db $::env(HANDOFF_DB)
set corner $::env(HANDOFF_CORNER)
set upper [string toupper $corner]
read_liberty $::env(STDCELL_LIB_$upper)
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}

# The SDC is read again after the parasitics, because its budgets count from the mean clock
# arrival, which the first reading took without them
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

if {[info exists ::env(HANDOFF_SDC_FILE)]} {
  write_sdc -digits 4 $::env(HANDOFF_SDC_FILE)
}

# Clock pin of every register and clock gate, by instance
set clock_pins {}
set clocked {}
set blocks {}
foreach cell [get_cells -hierarchical *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    lappend blocks $cell
  }
  if {![dict exists $clocked $master]} {
    dict set clocked $master 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
        dict set clocked $master 1
      }
    }
  }
  if {![dict get $clocked $master]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set mterm [[sta::sta_to_db_pin $pin] getMTerm]
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      dict set clock_pins [[sta::sta_to_db_inst $cell] getName] $pin
    }
  }
}

# Sinks of the mean arrival, as the budgets count it: registers, not clock gates or macros
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sinks $pin
  }
}

proc arrivals {pins} {
  set early 1e9
  set late -1e9
  set sum 0.0
  foreach pin $pins {
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    set early [expr {min($early, $pin_early)}]
    set late [expr {max($late, $pin_late)}]
    set sum [expr {$sum + ($pin_early + $pin_late) / 2}]
  }
  return [list $early $late [expr {$sum / [llength $pins]}]]
}

set sink_names {}
foreach pin $sinks {
  dict set sink_names [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}

proc report_row {stream group kind ports pins} {
  if {[llength $pins] == 0} {
    return
  }
  lassign [arrivals $pins] early late mean
  puts $stream [format "%-12s %-10s %6s %6d %8.3f %8.3f %8.3f" $group $kind $ports [llength $pins] $early $late $mean]
}

set stream [open $::env(HANDOFF_REPORT) w]
puts $stream "# $::env(HANDOFF_LEVEL), mode $::env(HANDOFF_MODE), corner $corner: clock arrival in ns at the\
  registers and clock gates behind each port (earliest, latest, mean of early and late)"
puts $stream [format "%-12s %-10s %6s %6s %8s %8s %8s" group kind ports count early late mean]
report_row $stream all registers - $sinks

# Ports by bus
set block [ord::get_db_block]
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    regsub {\[\d+\]$} [$bterm getName] {} bus
    dict lappend groups $bus $bterm
  }
}

dict for {bus bterms} [lsort -stride 2 -index 0 $groups] {
  set registers {}
  set gates {}
  set others {}
  foreach bterm $bterms {
    foreach inst [port_registers $bterm] {
      set name [$inst getName]
      if {[dict exists $sink_names $name]} {
        dict set registers $name [dict get $clock_pins $name]
      } elseif {[[$inst getMaster] isBlock] || ![dict exists $clock_pins $name]} {
        dict set others $name 1
      } else {
        dict set gates $name [dict get $clock_pins $name]
      }
    }
  }
  set ports [llength $bterms]
  report_row $stream $bus registers $ports [dict values $registers]
  report_row $stream $bus gates $ports [dict values $gates]
  if {[dict size $others] > 0} {
    puts $stream [format "%-12s %-10s %6s %6d" $bus other $ports [dict size $others]]
  }
  if {[dict size $registers] + [dict size $gates] + [dict size $others] == 0} {
    puts $stream [format "%-12s %-10s %6s %6d" $bus none $ports 0]
  }
}

# Clock port and the clock pins of the macros
set clock_port [get_ports clk]
puts $stream [format "\n%-48s %8s %8s %8s" "clock pin" slew early late]
puts $stream [format "%-48s %8.3f %8s %8s" clk [get_property $clock_port slew_max_rise] - -]
foreach cell $blocks {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} {
      puts $stream [format "%-48s %8.3f %8.3f %8.3f" [get_full_name $pin] [get_property $pin slew_max_rise] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
close $stream
