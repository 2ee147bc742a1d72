# ldm_top power grid: Metal1 rails and TopMetal1 straps in the spine, TopMetal2 straps across the
# die onto the slices' TopMetal1 supply pins, and Metal5 straps across the banks' Metal4 pins
source flow/common/liberty.tcl

set out $::env(TOP_BUILD)
read_db $out/3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The TopMetal2 straps run from the west edge to the east edge, where the block is
# fed, and they are its supply pins. VDD and VSS straps stand half a pitch apart, far beyond the
# 5 um that TM2.bR asks between wide TopMetal2 lines.
set tm1_width $::env(TOP_TM1_WIDTH)
set tm1_pitch $::env(TOP_TM1_PITCH)
set tm2_width $::env(TOP_TM2_WIDTH)
set tm2_pitch $::env(TOP_TM2_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {$tm1_pitch / 4.0}] -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset [expr {$tm2_pitch / 4.0}] -spacing [expr {$tm2_pitch / 2.0 - $tm2_width}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Bank grid. VDD! and VSS! run upright on Metal4 over the SRAM's lower fifth, VDDARRAY! and VSS!
# over the rest, so Metal5 straps at this pitch cross every pin in any orientation.
set sram_width $::env(TOP_SRAM_STRAP_WIDTH)
set sram_pitch $::env(TOP_SRAM_STRAP_PITCH)
define_pdn_grid -name bank -macro -cells $::env(TOP_BANK_MACRO)
add_pdn_stripe -grid bank -layer Metal5 -width $sram_width -pitch $sram_pitch \
  -offset [expr {$sram_pitch / 4.0}] -spacing [expr {$sram_pitch / 2.0 - $sram_width}]
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

# Slice grid: vias only, from the TopMetal2 straps onto the slice's TopMetal1 supply pins
define_pdn_grid -name slice -macro -cells ldm_slice
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

pdngen

# pdngen makes each whole TopMetal2 strap a pin as well as its two ends. We keep only the ends, so
# that the grid is fed at the east and west edges as it will be in the chip.
set block [ord::get_db_block]
set end_length [expr {2 * [$block getDbUnitsPerMicron] * $tm2_width}]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] <= $end_length} {
        lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach end $ends {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$end
    $bpin setPlacementStatus FIRM
  }
}

# Every supply pin placed so far must reach the grid. The standard cells are not placed yet.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    error "supply net $net is not connected: $message"
  }
}

write_db $out/4_pdn.odb
