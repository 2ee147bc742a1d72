# Clock arrival at every register and SRAM clock pin of one clock, early and late, at each corner,
# and the hold-buffer area. Arrivals come from the latency helpers that the SDC sources.
proc clock_sinks {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![string match *lgcp* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_clock_arrivals {file clock corners} {
  sta::worst_slack_cmd max
  set stream [open $file w]
  puts $stream [format "%-6s %-5s %9s %9s %9s %9s %9s" corner sinks early_min late_max mean spread sram_mean]
  set figures {}
  foreach corner $corners {
    set early {}
    set late {}
    set middle {}
    set sram {}
    foreach pin [clock_sinks] {
      set vertex [lindex [$pin vertices] 0]
      set low {}
      set high {}
      foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
          if {$key eq [list $clock $corner rise]} {
            lappend [expr {$side eq "min" ? "low" : "high"}] $time
          }
        }
      }
      if {[llength $low] == 0 || [llength $high] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$low]
      set high [tcl::mathfunc::max {*}$high]
      lappend early $low
      lappend late $high
      lappend middle [expr {($low + $high) / 2}]
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend sram [expr {($low + $high) / 2}]
      }
    }
    set first [tcl::mathfunc::min {*}$early]
    set last [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    set spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
    set sram_mean [expr {[llength $sram] ? [tcl::mathop::+ {*}$sram] / [llength $sram] : 0.0}]
    set row [list $corner [llength $middle]]
    foreach time [list $first $last $mean $spread $sram_mean] {
      lappend row [sta::time_sta_ui $time]
    }
    puts $stream [format "%-6s %-5d %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
    dict set figures $corner [lrange $row 2 end]
  }
  close $stream
  return $figures
}

# Cells that repair_timing added for hold carry its hold prefix. Those on a chain that ends at an
# SRAM pin are counted apart.
proc feeds_sram {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {$next eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {[[$next getMaster] isBlock]} {
        return 1
      }
      if {[string match hold* [$next getName]] && [feeds_sram $next]} {
        return 1
      }
    }
  }
  return 0
}

proc hold_buffer_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set hold 0.0
  set sram 0.0
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
      if {[feeds_sram $inst]} {
        set sram [expr {$sram + $area}]
      }
    }
  }
  return [list $count $hold $total $sram]
}
