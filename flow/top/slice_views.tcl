# ldm_slice views for the top: the abstract, or the timing model of one corner
read_db $::env(SLICE_VIEW_SOURCE)

set view $::env(SLICE_VIEW)
set out $::env(SLICE_VIEW_FILE)

# write_abstract_lef blocks each layer only as far as its shapes reach. The obstructions are
# rewritten over the whole outline on every layer from the lowest to the highest in use, cut
# layers included, with each pin kept clear by its layer's spacing.
if {$view eq "lef"} {
  set occupied $out.occupied
  write_abstract_lef -bloat_occupied_layers $occupied
  puts [exec python3 scripts/lef_abstract.py --tech $::env(TECH_LEF) --raw $occupied --out $out]
  file delete $occupied
  exit
}

# Timing model of one corner. With several corners in one session every view would get the slow
# clock-to-output, so each corner has a session of its own.
set upper [string toupper $view]
read_liberty $::env(STDCELL_LIB_$upper)
foreach lib $::env(MACRO_LIBS_$upper) {
  read_liberty $lib
}

# write_timing_model counts the ports' driving cell into every arc, and the top adds its own
# drivers, so the slice's SDC is read with set_driving_cell ignored. The slice's tree is built,
# so its clock is propagated. The test controls stay free, so that the model keeps the scan
# arcs that the top's shift mode times.
set ::clock_tree_built 1
set ::test_controls_free 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SLICE_VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef $::env(SLICE_VIEW_SPEF)

write_timing_model -library_name ldm_slice_$view -cell_name ldm_slice $out
