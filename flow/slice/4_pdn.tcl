# ldm_slice power grid: Metal1 rails, TopMetal1 straps that are the slice's supply pins, and
# Metal5 straps across the SRAMs' Metal4 supply pins
source flow/common/liberty.tcl

set out $::env(SLICE_BUILD)
read_db $out/3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The top drops onto the TopMetal1 straps from its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(SLICE_STRAP_WIDTH) \
  -pitch $::env(SLICE_STRAP_PITCH) -offset [expr {$::env(SLICE_STRAP_PITCH) / 4.0}] \
  -spacing [expr {$::env(SLICE_STRAP_PITCH) / 2.0 - $::env(SLICE_STRAP_WIDTH)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid. VDD! and VSS! run upright on Metal4 over the SRAM's lower fifth, VDDARRAY! and VSS!
# over the rest, so straps at this pitch cross every pin in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SLICE_MACROS)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SLICE_SRAM_STRAP_WIDTH) \
  -pitch $::env(SLICE_SRAM_STRAP_PITCH) -offset [expr {$::env(SLICE_SRAM_STRAP_PITCH) / 4.0}] \
  -spacing [expr {$::env(SLICE_SRAM_STRAP_PITCH) / 2.0 - $::env(SLICE_SRAM_STRAP_WIDTH)}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin placed so far must reach the grid. The standard cells are not placed yet.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    error "supply net $net is not connected: $message"
  }
}

write_db $out/4_pdn.odb
