# Flat timing of ldm_top and its four slices in OpenSTA, one mode and one corner a session.
# Results go to FLAT_OUT/results.txt, one figure a line, for scripts/flat_timing.py and
# scripts/clock_report.py to judge.
set out $::env(FLAT_OUT)
set parts $::env(FLAT_PARTS)
file mkdir $out
set results [open $out/results.txt w]

# Libraries, netlists and the link
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ldm_top
set slices [get_cells -filter "ref_name == ldm_slice" *]
puts $results "slices [llength $slices]"

# Parasitics of both levels in one file, each net across a slice pin as one network
read_spef $::env(FLAT_SPEF)

# The committed SDC of the top, on the built tree. It sets the output loads after the
# parasitics, which OpenSTA times wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_SPEF)
set_propagated_clock [all_clocks]

# Drivers without parasitics, or with only part of their net annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $out/annotation.txt w]
puts $file $annotation
close $file
set unannotated [lindex [regexp -inline {^(.*?)Found \d+ partially} $annotation] 1]
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $unannotated] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    puts $results "unannotated_unknown $name"
    continue
  }
  set loads 0
  if {[llength $net]} {
    # A driver alone on its net, such as a tree's dummy load cell, counts as no load
    set loads [expr {max(0, [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1)}]
  }
  puts $results "unannotated $name $loads"
}

# Worst setup and hold
if {"slack" in $parts} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $results "$check none"
      continue
    }
    set worst [lindex $ends 0]
    puts $results "$check [get_property $worst slack] [get_full_name [get_property $worst endpoint]]"
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 > $out/$check.rpt
  }
  report_tns -digits 3 > $out/tns.rpt
}

# Clock arrivals at every flop and SRAM clock pin, at each slice tap and at the shared root
proc arrivals {pin edge} {
  return [list [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge]]
}

# Antenna diodes load a clock net but are no branch of it
proc is_diode {pin} {
  if {[get_property $pin is_hierarchical]} {
    return 0
  }
  return [string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]
}

if {"clocks" in $parts} {
  foreach pin [all_registers -clock_pins] {
    lassign [arrivals $pin rise] late early
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $results "sink [get_full_name $pin] $cell $late $early"
  }

  # The loads of each slice's clock pin, inside the slice
  foreach slice $slices {
    set name [get_full_name $slice]
    foreach pin [get_pins -of_objects [get_nets $name/clk]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]
          && ![is_diode $pin]} {
        lassign [arrivals $pin rise] late early
        puts $results "tap $name [get_full_name $pin] $late $early"
      }
    }
  }

  # The root that every sink shares ends where the clock net first has more than one load
  set driver ""
  set net [get_nets clk]
  set edge rise
  while {1} {
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "output" && ![is_diode $pin]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] != 1 || [get_property $loads is_hierarchical]} {
      break
    }
    set master [get_property [get_cells -of_objects $loads] ref_name]
    if {[string match sg13g2_inv_* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set driver [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
    set net [get_nets -of_objects $driver]
  }
  if {$driver eq ""} {
    puts $results "root clk 0 0"
  } else {
    lassign [arrivals $driver $edge] late early
    puts $results "root [get_full_name $driver] $late $early"
  }
}

puts $results "done"
close $results
