# Holds the ldm_top floorplan to its targets. Prints one PASS or FAIL line per rule and exits
# with 1 if any rule fails or could not be measured.
set failures 0

if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "FAIL database: cannot read it, $message"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box area} {
  lassign $box a0 b0 a1 b1
  lassign $area x0 y0 x1 y1
  return [expr {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1}]
}

proc covers {box area} {
  lassign $box a0 b0 a1 b1
  lassign $area x0 y0 x1 y1
  return [expr {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1}]
}

proc area_text {area} {
  return [join [lmap value $area {microns $value}] " "]
}

# Each rule runs on its own. A rule that stops on an error, such as a missing setting or
# instance, fails with that error, and the rules after it still run.
proc rule {name body} {
  if {[catch {uplevel #0 $body} result]} {
    puts "FAIL $name: not measured, $result"
    incr ::failures
    return
  }
  lassign $result problems detail
  if {[llength $problems] == 0} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: [llength $problems] problems, $detail"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr ::failures
  }
}

# Signal pins of an instance, as the mean x and y and the span in y of their shapes
proc pin_spread {inst} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set low inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }
  }
  if {$count == 0} {
    error "[$inst getName] has no signal pin shapes"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $low $high]
}

# Shapes of a routed net, a layer name and a box each
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set segment [odb::new_dbWirePathShape]

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  odb::dbWirePathItr_begin $::paths $wire
  while {[odb::dbWirePathItr_getNextPath $::paths $::path]} {
    while {[odb::dbWirePathItr_getNextShape $::paths $::segment]} {
      set layer [odb::dbWirePathShape_layer_get $::segment]
      set shape [odb::dbWirePathShape_shape_get $::segment]
      lappend shapes [list [$layer getName] [corners $shape]]
    }
  }
  return $shapes
}

set signal_nets [lmap net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set net
}]

# Instances that the cell rules judge. Before global placement the tie cells already stand
# where the floorplan's tie repair put them, beside slice pins that had not been placed yet, so
# in a database with unplaced cells only fixed instances are judged.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
set judged [expr {$unplaced == 0 ? "every instance" : "fixed instances only, $unplaced cells unplaced"}]

set slices {}
set banks {}
set instances {}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^u_slice(\d)$} $name -> index]} {
      dict set slices $index $inst
    } elseif {[regexp {^u_bank(\d)\.} $name -> index]} {
      dict set banks $index $inst
    }
  }
  if {$unplaced > 0 && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [corners [$inst getBBox]]
  lappend instances [list $name $master $box]
  if {![[$inst getMaster] isBlock]} {
    lappend cells [list $name $box]
  }
}

# Slices: place and orientation from the plan, fixed, every port edge toward the spine
rule slices {
  set problems {}
  set planned {0 {south-west R0} 1 {south-east MY} 2 {north-west MX} 3 {north-east R180}}
  set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set found {}
  dict for {index plan} $planned {
    lassign $plan place orient
    if {![dict exists $slices $index]} {
      lappend problems "no u_slice$index"
      continue
    }
    set inst [dict get $slices $index]
    if {[[$inst getMaster] getName] ne "ldm_slice"} {
      lappend problems "u_slice$index is a [[$inst getMaster] getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set seen [expr {$y < $die_y ? "south" : "north"}]-[expr {$x < $die_x ? "west" : "east"}]
    if {$seen ne $place} {
      lappend problems "u_slice$index is $seen, planned $place"
    }
    if {[$inst getOrient] ne $orient} {
      lappend problems "u_slice$index is [$inst getOrient], planned $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "u_slice$index is [$inst getPlacementStatus], not fixed"
    }
    lassign [pin_spread $inst] pins_x
    set toward [expr {$x < $die_x ? $pins_x > $x : $pins_x < $x}]
    if {!$toward} {
      lappend problems "u_slice$index has its ports away from the spine"
    }
    lappend found "u_slice$index $seen [$inst getOrient]"
  }
  if {[dict size $slices] != 4} {
    lappend problems "[dict size $slices] slices instead of 4"
  }
  list $problems [join $found ", "]
}

# Spine: between the west and the east column, as wide as the flow sets it, in the die's middle
rule spine {
  set problems {}
  set west [expr {max([[[dict get $slices 0] getBBox] xMax], [[[dict get $slices 2] getBBox] xMax])}]
  set east [expr {min([[[dict get $slices 1] getBBox] xMin], [[[dict get $slices 3] getBBox] xMin])}]
  set width [expr {$east - $west}]
  if {abs($width - [to_dbu $::env(TOP_SPINE_WIDTH)]) > 1} {
    lappend problems "spine [microns $width] um wide, the flow sets $::env(TOP_SPINE_WIDTH) um"
  }
  set offset [expr {($west + $east) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
  if {abs($offset) > 1} {
    lappend problems "spine middle [microns $offset] um off the die's middle"
  }
  set spine [list $west $east]
  list $problems "[microns $west] to [microns $east] um, [microns $width] um wide"
}

# Aspect ratio, long edge south
rule aspect_ratio {
  lassign $::env(TOP_ASPECT_RANGE) low high
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set problems {}
  if {[$die dx] <= [$die dy]} {
    lappend problems "the south edge is not the long one"
  }
  if {$ratio < $low || $ratio > $high} {
    lappend problems [format "%.3f to 1 is outside %s to %s" $ratio $low $high]
  }
  list $problems [format "die %s x %s um, %.3f to 1, window %s to %s" [microns [$die dx]] \
    [microns [$die dy]] $ratio $low $high]
}

# Channels, edge to edge between the south and the north slice of each column
set channels {}
rule channel_width {
  set problems {}
  set widths {}
  set limit [to_dbu $::env(TOP_CHANNEL_LIMIT)]
  foreach {column south north} {west 0 2 east 1 3} {
    set lower [[dict get $slices $south] getBBox]
    set upper [[dict get $slices $north] getBBox]
    set width [expr {[$upper yMin] - [$lower yMax]}]
    set x0 [expr {max([$lower xMin], [$upper xMin])}]
    set x1 [expr {min([$lower xMax], [$upper xMax])}]
    if {$x1 <= $x0} {
      lappend problems "u_slice$south and u_slice$north do not share a column"
    } elseif {$width <= 0} {
      lappend problems "u_slice$north overlaps u_slice$south by [microns [expr {-$width}]] um"
    } else {
      dict set channels $column [list $x0 [$lower yMax] $x1 [$upper yMin]]
    }
    if {$width > $limit} {
      lappend problems "$column channel [microns $width] um, more than $::env(TOP_CHANNEL_LIMIT) um"
    }
    lappend widths "$column [microns $width] um"
  }
  list $problems "[join $widths {, }], limit $::env(TOP_CHANNEL_LIMIT) um"
}

# Nothing in the channels: no cell or macro, and no signal wire
rule channel_empty {
  set problems {}
  if {[dict size $channels] != 2} {
    error "the channels were not measured"
  }
  dict for {column area} $channels {
    foreach entry $instances {
      lassign $entry name master box
      if {[overlaps $box $area]} {
        lappend problems "$name ($master) in the $column channel"
      }
    }
  }
  set wired 0
  foreach net $signal_nets {
    set shapes [wire_shapes $net]
    if {[llength $shapes] > 0} {
      incr wired
    }
    foreach shape $shapes {
      lassign $shape layer box
      dict for {column area} $channels {
        if {[overlaps $box $area]} {
          lappend problems "[$net getName] has wire on $layer in the $column channel"
        }
      }
    }
  }
  set text [lmap {column area} $channels {format "%s %s" $column [area_text $area]}]
  list $problems "[join $text {, }] um, [llength $instances] instances ($judged) and $wired routed nets"
}

# Pins: every signal port on the south edge, inside the spine, west to east in the order that
# the pin script writes. The order is read from that script's lists and compared with the
# positions in the database.
rule pins {
  set source [open flow/top/pins.tcl]
  set text [read $source]
  close $source
  set lists [interp create -safe]
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*(proc bits|set (west_pins|east_pins|placed)) } $command]} {
      $lists eval $command
    }
    set command ""
  }
  set order [$lists eval {set placed}]
  interp delete $lists

  lassign $spine spine_x0 spine_x1
  set problems {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
      lappend problems "$name has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    set position($name) [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] != [$die yMin]} {
      lappend problems "$name at y [microns [$box yMin]], not on the south edge"
    }
    if {[$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
      lappend problems "$name at x [microns $position($name)], outside the spine"
    }
    if {$name ni $order} {
      lappend problems "$name is not in the pin order"
    }
  }
  set previous ""
  foreach name $order {
    if {![info exists position($name)]} {
      lappend problems "$name of the pin order is not a placed port"
      continue
    }
    if {$previous ne "" && $position($name) <= $position($previous)} {
      lappend problems "$name at x [microns $position($name)] is not east of $previous at [microns $position($previous)]"
    }
    set previous $name
  }
  set middle [expr {($spine_x0 + $spine_x1) / 2.0}]
  if {![info exists position(clk)]} {
    lappend problems "no clk pin"
  } elseif {abs($position(clk) - $middle) > [to_dbu 0.48]} {
    lappend problems "clk at x [microns $position(clk)], the spine's middle is [microns $middle]"
  }
  set xs [lsort -integer [lmap {name x} [array get position] {set x}]]
  list $problems [format "%d ports, %d in the written order, from x %s to %s um, spine %s to %s um" \
    $ports [llength $order] [microns [lindex $xs 0]] [microns [lindex $xs end]] \
    [microns $spine_x0] [microns $spine_x1]]
}

# Configuration banks: orientation from the flow, fixed, in the spine beside their own slice,
# with their pins toward that slice's port band
rule banks {
  set problems {}
  set planned {0 R0 1 R180 2 MX 3 MY}
  lassign $spine spine_x0 spine_x1
  set found {}
  dict for {index orient} $planned {
    if {![dict exists $banks $index]} {
      lappend problems "no configuration bank $index"
      continue
    }
    set inst [dict get $banks $index]
    if {[[$inst getMaster] getName] ne $::env(TOP_BANK_MACRO)} {
      lappend problems "bank $index is a [[$inst getMaster] getName]"
    }
    set box [$inst getBBox]
    set slice [[dict get $slices $index] getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend problems "bank $index is [$inst getOrient], planned $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "bank $index is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
      lappend problems "bank $index leaves the spine"
    }
    if {[$box yMin] < [$slice yMin] || [$box yMax] > [$slice yMax]} {
      lappend problems "bank $index does not stand beside u_slice$index"
    }
    set near_west [expr {[$box xMin] - $spine_x0 < $spine_x1 - [$box xMax]}]
    if {$near_west != ($index % 2 == 0)} {
      lappend problems "bank $index stands against the far side of the spine"
    }
    lassign [pin_spread $inst] - pins_y
    lassign [pin_spread [dict get $slices $index]] - - band_low band_high
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$pins_y < $middle && $band_high > [$box yMin]} {
      lappend problems "bank $index has its pins south, the port band reaches [microns $band_high] over its south edge"
    }
    if {$pins_y > $middle && $band_low < [$box yMax]} {
      lappend problems "bank $index has its pins north, the port band reaches [microns $band_low] under its north edge"
    }
    lappend found "bank $index [$inst getOrient] pins [expr {$pins_y < $middle ? "south" : "north"}]"
  }
  if {[dict size $banks] != 4} {
    lappend problems "[dict size $banks] configuration banks instead of 4"
  }
  list $problems [join $found ", "]
}

# Keep-outs as the flow sets them: no row or cell within the halo of a bank or slice, a
# placement blockage between the pins and a bank at the die's south end, and between two banks
# one above the other, and a placement blockage with routing obstructions over each channel
rule keepouts {
  set problems {}
  set halo [to_dbu $::env(TOP_MACRO_HALO)]
  set core [$block getCoreArea]
  set blockages [lmap blockage [$block getBlockages] {corners [$blockage getBBox]}]
  set rows [lmap row [$block getRows] {list [$row getName] [corners [$row getBBox]]}]

  set macros [concat [dict values $slices] [dict values $banks]]
  foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set area [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach entry [concat $rows $cells] {
      lassign $entry name box
      if {[overlaps $box $area]} {
        lappend problems "$name in the halo of [$inst getName]"
      }
    }
  }

  set kept {}
  dict for {index inst} $banks {
    set box [$inst getBBox]
    if {[microns [expr {[$box yMin] - [$core yMin]}]] >= $::env(TOP_PIN_STRIP)} {
      continue
    }
    set area [list [expr {[$box xMin] - $halo}] [$core yMin] [expr {[$box xMax] + $halo}] [$box yMin]]
    lappend kept [list "pins to bank $index" $area]
  }
  foreach {lower_index lower} $banks {
    foreach {upper_index upper} $banks {
      set low [$lower getBBox]
      set high [$upper getBBox]
      set gap [expr {[$high yMin] - [$low yMax]}]
      if {$gap <= 0 || $gap > [to_dbu $::env(TOP_BANK_GAP)] || [$high xMin] >= [$low xMax] || [$low xMin] >= [$high xMax]} {
        continue
      }
      set area [list [expr {min([$low xMin], [$high xMin]) - $halo}] [$low yMax] \
        [expr {max([$low xMax], [$high xMax]) + $halo}] [$high yMin]]
      lappend kept [list "banks $lower_index and $upper_index" $area]
    }
  }
  foreach entry $kept {
    lassign $entry what area
    if {![llength [lmap box $blockages {if {![covers $box $area]} continue; set box}]]} {
      lappend problems "no placement blockage over $what ([area_text $area])"
    }
    foreach cell $cells {
      lassign $cell name box
      if {[overlaps $box $area]} {
        lappend problems "$name between $what"
      }
    }
  }

  lassign $spine spine_x0 spine_x1
  set layers $::env(TOP_CHANNEL_BLOCKED_LAYERS)
  dict for {column area} $channels {
    lassign $area - y0 - y1
    set full [expr {$column eq "west" ? [list [$die xMin] $y0 $spine_x0 $y1] : [list $spine_x1 $y0 [$die xMax] $y1]}]
    if {![llength [lmap box $blockages {if {![covers $box $full]} continue; set box}]]} {
      lappend problems "no placement blockage over the $column channel"
    }
    foreach layer $layers {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers [corners $box] $full]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend problems "no $layer obstruction over the $column channel"
      }
    }
  }
  if {[dict size $channels] != 2} {
    lappend problems "the channels were not measured"
  }
  set names [lmap entry $kept {lindex $entry 0}]
  list $problems "halo $::env(TOP_MACRO_HALO) um around [llength $macros] macros ($judged), blockages\
    between [join $names {, }], channels blocked on [join $layers {, }]"
}

# Routing layers: signals up to TopMetal1, in the flow's settings, in the database and in the
# wires
rule layers {
  set problems {}
  set top_layer TopMetal1
  if {$::env(TOP_MAX_LAYER) ne $top_layer} {
    lappend problems "the flow's top signal layer is $::env(TOP_MAX_LAYER)"
  }
  set settings [list min $::env(TOP_MIN_LAYER) [$block getMinRoutingLayer] \
    max $::env(TOP_MAX_LAYER) [$block getMaxRoutingLayer]]
  set stored {}
  foreach {end setting level} $settings {
    set layer [$tech findRoutingLayer $level]
    set name [expr {$layer eq "NULL" ? "level $level" : [$layer getName]}]
    if {$name ne $setting} {
      lappend problems "the database's $end signal layer is $name, the flow sets $setting"
    }
    lappend stored $name
  }
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  foreach net $signal_nets {
    foreach shape [wire_shapes $net] {
      set layer [$tech findLayer [lindex $shape 0]]
      if {[$layer getRoutingLevel] > $limit} {
        lappend problems "[$net getName] has wire on [$layer getName]"
        break
      }
    }
  }
  list $problems "signals on [join $stored { to }] in the database, the flow sets $::env(TOP_MIN_LAYER) to $::env(TOP_MAX_LAYER)"
}

if {$failures > 0} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules pass"
