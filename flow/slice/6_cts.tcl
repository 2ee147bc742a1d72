# ldm_slice clock tree from the clock pin in the middle of the east edge, then setup and hold
# repair at both corners against the propagated clock
source flow/common/liberty.tcl
source flow/common/clock_report.tcl
source flow/common/timing_report.tcl
source flow/common/electrical_repair.tcl

set out $::env(SLICE_BUILD)
read_db $out/5_place.odb
set ::test_controls_free 1
read_sdc $::env(SLICE_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Clock tree. The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8
# sinks or fewer. Clock nets are routed on the upper layers, and the tree is built against
# their resistance rather than the platform's mean.
set_wire_rc -clock -layer [lindex $::env(SLICE_CLOCK_LAYERS) 0]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(SLICE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(SLICE_CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(SLICE_CTS_BUFFER_DISTANCE) \
  -buf_list $::env(SLICE_CTS_BUFFERS) -root_buf $::env(SLICE_CTS_ROOT_BUFFER)

# Clock fanout. Where a gated net's sinks fill a narrow strip, the tree builder can hang all its
# leaf buffers on one driver. Those loads are split along the strip into groups within the
# limit, each behind a buffer of its own.
set limit $::env(SLICE_CTS_CLUSTER_SIZE)
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] <= $limit} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $along $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins [lmap load $group {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -buffer_cell $::env(SLICE_CTS_ROOT_BUFFER) -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkfanout_$split -net_name clkfanout_$split
    incr split
  }
  puts "clock net [$net getName]: [llength $loads] loads split into $groups groups"
}
detailed_placement

# Leaf balance. The tree builder balances the gated branches against each other only coarsely,
# and it hangs some registers on inner buffers. Registers whose clock net sees the edge well
# ahead of the latest ones get a buffer in front of them, for a few rounds.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && \
        ![string match *lgcp* [$master getName]]))} {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

set padded 0
for {set round 0} {$round < $::env(SLICE_CLOCK_PAD_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set groups {}
  set latest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins [register_clock_pins $net]
    if {[llength $pins] == 0} {
      continue
    }
    set late [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    set latest [expr {max($latest, $late)}]
    lappend groups [list $net $pins $late]
  }
  set early [lmap group $groups {
    if {[lindex $group 2] >= $latest - $::env(SLICE_CLOCK_WINDOW)} continue
    set group
  }]
  puts [format "leaf balance round %d: latest %.3f ns, %d of %d nets early" $round $latest [llength $early] [llength $groups]]
  if {[llength $early] == 0} {
    break
  }
  foreach group $early {
    lassign $group net pins
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell $::env(SLICE_CLOCK_PAD_BUFFER) -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkpad_$padded -net_name clkpad_$padded
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr padded
  }
  detailed_placement
}

# Port budgets now count from the registers' mean arrival, so the SDC is read again with the
# tree in place
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FUNC)
estimate_parasitics -placement
report_clock_arrivals $out/reports/6_cts.clock_before_repair.txt clk {slow fast}

# Timing repair at both corners
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN)

# Delay cells in front of the SRAM inputs drive long wires with slow edges. Sign-off's slow
# corner takes 12% more wire capacitance than our estimate, so slew is repaired with a margin,
# and hold once more after it.
repair_design -slew_margin $::env(SLICE_SLEW_MARGIN) -cap_margin $::env(SLICE_SLEW_MARGIN)
estimate_parasitics -placement
buffer_slow_sram_pins $::env(SLICE_SRAM_PIN_SLEW) $::env(SLICE_SRAM_PIN_BUFFER)
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    error "supply net $net is not connected: $message"
  }
}

write_db $out/6_cts.odb

# Reports
estimate_parasitics -placement
set report $out/reports/6_cts
report_cts -out_file $report.cts.txt
report_clock_arrivals $report.clock.txt clk {slow fast}
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report.setup.txt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $report.hold.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $report.hold_fast.txt
report_worst_paths $report.worst.txt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt

set summary [open $report.summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    puts $summary [format "%-24s %.3f" ${check}_wns_${corner}_ns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $summary [format "%-24s %.3f" ${check}_tns_${corner}_ns \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
lassign [hold_buffer_area $block] hold_cells hold_area cell_area sram_hold_area
puts $summary [format "%-24s %.0f" standard_cell_area_um2 $cell_area]
puts $summary [format "%-24s %d" hold_buffers $hold_cells]
puts $summary [format "%-24s %.0f" hold_buffer_area_um2 $hold_area]
puts $summary [format "%-24s %.2f" hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "%-24s %.2f" sram_hold_buffer_area_pct [expr {100.0 * $sram_hold_area / $cell_area}]]
close $summary
puts [exec cat $report.summary.txt $report.clock.txt $report.worst.txt]
