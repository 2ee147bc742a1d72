# ldm_top floorplan: four slices around the spine, the configuration banks beside them, pins south
source flow/common/liberty.tcl

set out $::env(TOP_BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design ldm_top

# Mapper buffers, and one tie cell for each tied pin
remove_buffers
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Die. Two columns of slices with the spine between them, and a plain channel between the south
# and the north slice of each column.
set slice_master [[ord::get_db] findMaster ldm_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set spine_width $::env(TOP_SPINE_WIDTH)
set channel $::env(TOP_CHANNEL)
set edge_x [snap $::env(TOP_EDGE) 0.48]
set edge_y [snap $::env(TOP_EDGE) 0.42]

# The north slices are mirrored, so their pins stay on the Metal3 tracks only if the slices'
# origins are on the 0.42 um track grid too. The channel is rounded down to it, since it may be
# no wider than TOP_CHANNEL.
set channel [expr {floor($channel / 0.42 + 1e-6) * 0.42}]

set spine_x0 [expr {$edge_x + $slice_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set die_width [expr {$spine_x1 + $slice_width + $edge_x}]
set die_height [expr {2 * $edge_y + 2 * $slice_height + $channel}]

# Core rows only in the spine, a halo short of the slices, from just above the pins to the north
# edge. The floorplan is initialized over the whole die, since every instance must fit its core,
# and the rows beside and under the slices are dropped afterwards.
set halo $::env(TOP_MACRO_HALO)
set margin 10
set core_x0 [snap [expr {$spine_x0 + $halo}] 0.48]
set core_x1 [snap [expr {$spine_x1 - $halo}] 0.48]
set core_y0 [snap $margin 3.78]
set core_y1 [expr {$core_y0 + floor(($die_height - 2 * $core_y0) / 3.78) * 3.78}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [snap $margin 0.48] $core_y0 [snap [expr {$die_width - $margin}] 0.48] $core_y1]

foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set x0 [expr {round($core_x0 * $dbu)}]
  set sites [expr {round(($core_x1 - $core_x0) * $dbu) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1's minimum width and spacing are both 1.64 um, so its tracks stand 3.28 um apart. At
# the technology's 2.28 um pitch, wires on neighbouring tracks break spacing and the detailed
# router stalled on them.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Slices. Slice 0 is south-west as drawn, and the others are mirrored so that every port edge
# faces the spine.
set south_y $edge_y
set north_y [expr {$edge_y + $slice_height + $channel}]
set east_x $spine_x1
set slice_places [dict create \
  0 [list $edge_x $south_y R0] \
  1 [list $east_x $south_y MY] \
  2 [list $edge_x $north_y MX] \
  3 [list $east_x $north_y R180]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldm_slice"} {
    if {![regexp {^u_slice(\d)$} [$inst getName] -> index]} {
      error "no slice index in [$inst getName]"
    }
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 4} {
  error "expected 4 slices, found [dict size $slices]"
}

dict for {index inst} $slices {
  lassign [dict get $slice_places $index] x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Signal pin span of each placed slice, on the die
proc pin_span {inst} {
  set low inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }
  }
  return [list [microns $low] [microns $high]]
}

# Configuration banks. Each stands against its slice's port edge, beside one of the slice's own
# SRAM rows where the slice has no ports, with its pins toward the slice's port band and the
# routing lane beside it. Two banks side by side would close the lane, so the west banks take
# the rows next to the channel and the east banks the rows at the die's south and north ends.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_BANK_MACRO)} {
    if {![regexp {^u_bank(\d)\.} [$inst getName] -> index]} {
      error "no bank index in [$inst getName]"
    }
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 4} {
  error "expected 4 configuration banks, found [dict size $banks]"
}

set bank_clearance $::env(TOP_BANK_CLEARANCE)
set bank_inset $::env(TOP_BANK_INSET)
dict for {index inst} $banks {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set lane [expr {$spine_width - $bank_inset - $width}]
  if {$lane < $::env(TOP_MIN_LANE)} {
    error [format "the routing lane beside bank %d is %.2f um, short of %s um" $index $lane \
      $::env(TOP_MIN_LANE)]
  }
  lassign [pin_span [dict get $slices $index]] pins_low pins_high
  set above [expr {$pins_high + $bank_clearance}]
  set below [expr {$pins_low - $bank_clearance - $height}]
  set west [expr {$spine_x0 + $bank_inset}]
  set east [expr {$spine_x1 - $bank_inset - $width}]
  switch $index {
    0 {lassign [list $west $above R0] x y orient}
    1 {lassign [list $east $below R180] x y orient}
    2 {lassign [list $west $below MX] x y orient}
    3 {lassign [list $east $above MY] x y orient}
  }
  set x [snap $x 0.48]
  set y [snap $y 0.42]
  set beside [[dict get $slices $index] getBBox]
  if {$y < [microns [$beside yMin]] || $y + $height > [microns [$beside yMax]]} {
    error [format "bank %d at %.2f to %.2f does not stand beside its slice" $index $y \
      [expr {$y + $height}]]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

foreach inst [concat [dict values $slices] [dict values $banks]] {
  set box [$inst getBBox]
  puts [format "%-28s %-6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Keep-outs. Rows stop a halo short of every bank. The channels between the south and north
# slices hold no cells and no top-level wires.
cut_rows -halo_width_x $halo -halo_width_y $halo

# A bank at the die's south end stands over the result pins, and the result bus runs west under
# it in the strip between the pins and the bank. That strip holds no cells, since cells there
# took the Metal2 and Metal3 tracks that the bus needs and global routing overflowed at the bank's
# south-west corner.
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {[microns [$box yMin]] - $core_y0 < $::env(TOP_PIN_STRIP)} {
    odb::dbBlockage_create $block [expr {[$box xMin] - round($halo * $dbu)}] [expr {round($core_y0 * $dbu)}] \
      [expr {[$box xMax] + round($halo * $dbu)}] [$box yMin]
    puts "bank $index: no cells between the pins and the bank"
  }
}

# Rows between two banks that stand one above the other hold no cells either. Repair buffers on
# the lane's wires collected there, and pulled those wires across the banks, over which only
# Metal5 runs east to west.
set bank_boxes [lmap inst [dict values $banks] {$inst getBBox}]
foreach lower $bank_boxes {
  foreach upper $bank_boxes {
    set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
    if {$gap <= 0 || $gap > $::env(TOP_BANK_GAP) || [$upper xMin] >= [$lower xMax] || [$lower xMin] >= [$upper xMax]} {
      continue
    }
    odb::dbBlockage_create $block [expr {min([$lower xMin], [$upper xMin]) - round($halo * $dbu)}] [$lower yMax] \
      [expr {max([$lower xMax], [$upper xMax]) + round($halo * $dbu)}] [$upper yMin]
    puts [format "no cells in the %.1f um between two banks" $gap]
  }
}

set channel_y0 [expr {$edge_y + $slice_height}]
set channel_y1 [expr {$channel_y0 + $channel}]
foreach {x0 x1} [list 0 $spine_x0 $spine_x1 $die_width] {
  set box [list [expr {round($x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]]
  odb::dbBlockage_create $block {*}$box
  foreach layer $::env(TOP_CHANNEL_BLOCKED_LAYERS) {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
  }
}

# Pins
source flow/top/pins.tcl

# Figures
set cell_area 0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
  if {[string match "sg13g2_*df*" [$master getName]]} {
    incr flop_count
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set bank_area 0
dict for {index inst} $banks {
  set master [$inst getMaster]
  set bank_area [expr {$bank_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set report [open $out/reports/2_floorplan.txt w]
puts $report [format "die_um                 %.2f x %.2f" $die_width $die_height]
puts $report [format "aspect_ratio           %.3f" [expr {$die_width / $die_height}]]
puts $report [format "spine_um               %.2f to %.2f" $spine_x0 $spine_x1]
puts $report [format "core_um                %.2f x %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "cells                  %d" $cell_count]
puts $report [format "flops                  %d" $flop_count]
puts $report [format "cell_area_um2          %.0f" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "bank_area_um2          %.0f" $bank_area]
puts $report [format "spine_utilization_pct  %.1f" [expr {100.0 * ($cell_area / $dbu / $dbu + $bank_area) / $core_area}]]
close $report
puts [exec cat $out/reports/2_floorplan.txt]

write_db $out/2_floorplan.odb
