# Gate on a placed level: every constraint names something, every endpoint is constrained, every
# macro is legal and every supply pin reaches the grid. Reads GATE_DB, GATE_SDC and the corners'
# Liberty. The Makefile fails the run on any STA warning in this log, so a constraint that
# matches nothing stops it too.
source flow/common/liberty.tcl
read_db $::env(GATE_DB)
read_sdc $::env(GATE_SDC)
set failures 0

# Constrained endpoints
check_setup -verbose -no_input_delay -no_clock -unconstrained_endpoints -loops -generated_clocks

# Macros inside the core, on the grid, apart, and placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[$block getDbUnitsPerMicron] / 200}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    puts "FAIL macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros checked"

# Standard cells legal
if {[catch {check_placement} message]} {
  puts "FAIL placement: $message"
  incr failures
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply net $net is not connected: $message"
    incr failures
  }
}

if {$failures > 0} {
  error "$failures gate failures"
}
puts "gate passed"
