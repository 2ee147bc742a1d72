# Mean clock arrival at the routed slice's registers and SRAMs behind its clock pin, one corner a
# session, with the pin driven by the top's tap buffer
read_liberty $::env(INSERTION_STDCELL_LIB)
foreach lib $::env(INSERTION_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(INSERTION_NETLIST)
link_design ldm_slice
read_spef $::env(INSERTION_SPEF)

set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_driving_cell -lib_cell $::env(INSERTION_DRIVER) -pin X [get_ports clk]

set count 0
set sum 0.0
set early 1e9
set late -1e9
foreach pin [all_registers -clock_pins] {
  set pin_late [get_property $pin arrival_max_rise]
  set pin_early [get_property $pin arrival_min_rise]
  set sum [expr {$sum + ($pin_late + $pin_early) / 2}]
  set early [expr {min($early, $pin_early)}]
  set late [expr {max($late, $pin_late)}]
  incr count
}
if {$count == 0} {
  error "no clock sinks in the slice"
}

set stream [open $::env(INSERTION_FILE) w]
puts $stream [format "%s mean %.4f early %.4f late %.4f sinks %d" $::env(INSERTION_CORNER) \
  [expr {$sum / $count}] $early $late $count]
close $stream
