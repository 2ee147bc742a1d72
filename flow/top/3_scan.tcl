# ldm_top scan replacement, ahead of the power grid, since scan_replace fails on IHP once the grid
# is built
source flow/common/liberty.tcl

set out $::env(TOP_BUILD)
read_db $out/2_floorplan.odb

scan_replace

# Every flop must now have a scan twin in place
set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
puts "scan flops: $scan"
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin, the first [lindex $plain 0]"
}

write_db $out/3_scan.odb
