# Global-route congestion of one database: a heat-map picture and each routing layer's overflow.
# Runs with -gui in Qt's offscreen mode.
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set results [open $::env(CONGESTION_OUT) w]

# Usage and capacity of every global-route cell, as the router left them in the database
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no global-route cell grid in $::env(CONGESTION_DB)"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
puts $results "grid $columns $rows"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set capacity 0.0
  set usage 0.0
  set overflow 0.0
  set crowded 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set cell_capacity [$grid getCapacity $layer $x $y]
      set cell_usage [$grid getUsage $layer $x $y]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      if {$cell_usage > $cell_capacity} {
        set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
        incr crowded
      }
    }
  }
  puts $results "layer [$layer getName] $capacity $usage $overflow $crowded"
}

# Heat map of the whole die, without the supply and signal wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
file delete $::env(CONGESTION_IMAGE)
save_image -area $area -resolution $::env(CONGESTION_RESOLUTION) $::env(CONGESTION_IMAGE)
if {![file exists $::env(CONGESTION_IMAGE)]} {
  error "no picture written"
}
puts $results "image $::env(CONGESTION_IMAGE)"
puts $results "done"
close $results
