# Cell, hold-buffer, macro and core areas of one database, one figure a line, for
# scripts/hold_area.py and scripts/utilization.py to judge
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results [open $::env(FIGURES_OUT) w]

proc area {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

puts $results "die [area [$block getDieArea]]"
puts $results "core [area [$block getCoreArea]]"

# Fill, decap and tap cells are left out of the cell area
foreach kind {cells macros by_name by_master either unplaced} {
  set count($kind) 0
  set total($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr count(unplaced)
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  } else {
    set kind cells
  }
  incr count($kind)
  set total($kind) [expr {$total($kind) + $size}]

  # Hold cells: the names that repair_timing -hold gives, and the kit's delay cells
  set named [string match hold* [$inst getName]]
  set delay [string match sg13g2_dlygate* [$master getName]]
  foreach {kind flag} [list by_name $named by_master $delay either [expr {$named || $delay}]] {
    if {$flag} {
      incr count($kind)
      set total($kind) [expr {$total($kind) + $size}]
    }
  }
}
foreach kind {cells macros by_name by_master either unplaced} {
  puts $results "$kind $count($kind) $total($kind)"
}
puts $results "done"
close $results
