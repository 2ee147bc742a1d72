# ldm_top finish: filler cells and supply connections on the routed top

set out $::env(TOP_BUILD)
read_db $out/7_route.odb

# Plain filler only. The kit's decap cells break M1.b.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    error "supply net $net is not connected: $message"
  }
}

write_db $out/8_finish.odb

# Parasitics for the ECO stage. Extraction goes last, since it rewrites the router's patches in
# the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/8_finish.spef
