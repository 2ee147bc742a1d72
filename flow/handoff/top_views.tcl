# ldm_top views for chip integration: the abstract, or the timing model of one corner
read_db $::env(TOP_VIEW_SOURCE)

set view $::env(TOP_VIEW)
set out $::env(TOP_VIEW_FILE)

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

# The abstract as write_abstract_lef leaves it, the bad input of make check-abstracts-bad
if {$view eq "occupied"} {
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

# One corner a session, as for the slice's models, and the slices by their model of that corner
set upper [string toupper $view]
read_liberty $::env(STDCELL_LIB_$upper)
foreach lib $::env(TOP_VIEW_MACRO_LIBS) {
  read_liberty $lib
}

# The ports' driving cell stays out of the model, since the chip adds its own drivers, and the
# test controls stay free, so that the model keeps the scan arcs for the chip's shift mode. The
# SDC is read again after the parasitics, because its budgets count from the mean clock arrival.
set ::clock_tree_built 1
set ::test_controls_free 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TOP_VIEW_SDC)
read_spef $::env(TOP_VIEW_SPEF)
read_sdc $::env(TOP_VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ldm_top_$view -cell_name ldm_top $out
