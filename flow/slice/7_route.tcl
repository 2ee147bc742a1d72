# ldm_slice routing on Metal2 to Metal5, with antenna repair between global and detailed routing
source flow/common/liberty.tcl
source flow/common/timing_report.tcl
source flow/common/electrical_repair.tcl

set out $::env(SLICE_BUILD)
read_db $out/6_cts.odb
set ::clock_tree_built 1
set ::test_controls_free 1
read_sdc $::env(SLICE_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report $out/reports/7_route

# Input diodes. The slice's abstract carries no antenna figures, so the top's router can't see
# the gates behind the slice's inputs. Each input gets a diode beside the first cell that it
# drives, and the top sees a protected pin.
set diode_master [[ord::get_db] findMaster $::env(SLICE_DIODE_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "port_diode_[regsub -all {\W} [$bterm getName] _]"]
  [$diode findITerm A] connect $net
  set box [[[lindex $loads 0] getInst] getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "input diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Global routing. The adjustments hold back part of each layer for the detailed router, most
# on Metal2 where the cells' pins crowd it.
set_routing_layers -signal $::env(SLICE_MIN_LAYER)-$::env(SLICE_MAX_LAYER) \
  -clock [join $::env(SLICE_CLOCK_LAYERS) -]
foreach {layer adjustment} $::env(SLICE_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report.congestion.rpt -verbose

# Timing with global-route parasitics. Hold still reads up to 0.1 ns better here than once
# extracted. The ECO stage repairs the rest on extracted parasitics, which costs fewer buffers
# than a wider margin here.
estimate_parasitics -global_routing
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "global route: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
}
repair_timing -hold -hold_margin $::env(SLICE_ROUTE_HOLD_MARGIN)
buffer_slow_sram_pins $::env(SLICE_SRAM_PIN_SLEW) $::env(SLICE_SRAM_PIN_BUFFER)
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt
estimate_parasitics -global_routing

# Antennas from the global route
repair_antennas $::env(SLICE_DIODE_CELL) -iterations 5 -ratio_margin $::env(SLICE_ANTENNA_MARGIN)
check_placement -verbose

write_guides $out/7_route.guide
write_db $out/7_global_route.odb

# Detailed routing, then antenna repair on the real wires
detailed_route -output_drc $report.drc.rpt \
  -droute_end_iter $::env(SLICE_ROUTE_ITERATIONS) -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $report.antennas.txt] > 0} {incr round} {
  repair_antennas $::env(SLICE_DIODE_CELL) -iterations 1 -ratio_margin $::env(SLICE_ANTENNA_MARGIN)
  detailed_route -output_drc $report.drc.rpt \
    -droute_end_iter $::env(SLICE_ROUTE_ITERATIONS) -verbose 1
}

set stream [open $report.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "routing violations: $violations"
if {![design_is_routed] || $violations > 0} {
  write_db $out/scratch/7_route.failed.odb
  error "routing is not clean: $violations violations"
}

# Antenna misses that three rounds of diodes leave go to the ECO stage
puts "antenna violations: [check_antennas -report_file $report.antennas.txt]"

write_db $out/7_route.odb
