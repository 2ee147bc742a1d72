# The flat netlist must link to the kit's cells and SRAMs alone, with every slice defined
read_liberty $::env(STDCELL_LIB_SLOW)
foreach lib $::env(NETLIST_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design ldm_top

set slices [get_cells -filter "ref_name == ldm_slice && is_hierarchical" *]
if {[llength $slices] != 4} {
  error "expected four ldm_slice instances with their netlist, found [llength $slices]"
}

# A module that the netlist lacks links as a black box, with no Liberty cell behind it
set leaves 0
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend missing [get_full_name $cell]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] instances without a library cell, such as [lrange $missing 0 4]"
}
puts "ldm_top: [llength $slices] slices, $leaves leaf instances, all linked"
