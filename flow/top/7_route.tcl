# ldm_top routing on Metal2 to TopMetal1, with diodes at the slice boundaries and antenna repair
# between global and detailed routing
source flow/common/liberty.tcl
source flow/common/timing_report.tcl
source flow/common/electrical_repair.tcl

set out $::env(TOP_BUILD)
read_db $out/6_cts.odb
set ::clock_tree_built 1
set ::test_controls_free 1
read_sdc $::env(TOP_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report $out/reports/7_route

# Slice boundary diodes. The slice's abstract has no antenna figures, so the router sees neither
# the gates behind a slice input nor the driver behind a slice output. Each slice input gets a
# diode beside its pin, and each gate that a slice output drives gets one beside it. The clock
# pins are left out, since each hangs on a few microns of wire from its tap buffer.
set diode_master [[ord::get_db] findMaster $::env(TOP_DIODE_CELL)]
set halo [expr {round($::env(TOP_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "slice_diode_$::diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldm_slice"} {
    continue
  }
  set slice_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x < ([$slice_box xMin] + [$slice_box xMax]) / 2 ? $x - $halo : $x + $halo}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
puts "slice boundary diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Global routing. The adjustments hold back part of each layer for the detailed router, most
# on Metal2 where the cells' pins crowd it.
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# No Metal4 over the banks. Their LEF blocks Metal4 only in part, and wires that the router ran
# there between the banks' upright Metal4 supply pins shorted to them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_BANK_MACRO)} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {ord::dbu_to_microns $value}] -layer Metal4 -adjustment 1.0
  }
}
pin_access
global_route -congestion_iterations $::env(TOP_CONGESTION_ITERATIONS) -congestion_report_file $report.congestion.rpt -verbose

# Timing with global-route parasitics, and a repair round where anything is missed
estimate_parasitics -global_routing
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "global route: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
  buffer_slow_sram_pins $::env(TOP_SRAM_PIN_SLEW) $::env(TOP_SRAM_PIN_BUFFER)
  detailed_placement
  global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt
  estimate_parasitics -global_routing
  puts [format "after repair: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Antennas from the global route, with diodes only. Jumpers (layer hops written into the guides)
# did not survive the detailed router: with them the global route reported 0 misses and the
# routed top then had 260 nets over the ratio, 208 of them on repair buffers' long inputs.
repair_antennas $::env(TOP_DIODE_CELL) -iterations 5 -ratio_margin $::env(TOP_ANTENNA_MARGIN) -diode_only
check_placement -verbose

write_guides $out/7_route.guide
write_db $out/7_global_route.odb

# Detailed routing, then antenna repair on the real wires
detailed_route -output_drc $report.drc.rpt \
  -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
for {set round 1} {$round <= 5 && [check_antennas -report_file $report.antennas.txt] > 0} {incr round} {
  repair_antennas $::env(TOP_DIODE_CELL) -iterations 1 -ratio_margin $::env(TOP_ANTENNA_MARGIN)
  detailed_route -output_drc $report.drc.rpt \
    -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
}

set stream [open $report.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "routing violations: $violations"
if {![design_is_routed] || $violations > 0} {
  file mkdir $out/scratch
  write_db $out/scratch/7_route.failed.odb
  error "routing is not clean: $violations violations"
}

# Antenna misses that five rounds of diodes leave go to the ECO stage
puts "antenna violations: [check_antennas -report_file $report.antennas.txt]"

write_db $out/7_route.odb
