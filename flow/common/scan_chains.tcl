# Scan chains stitched by location. Each chain starts at the flop nearest its scan_in pin and
# ends at the flop nearest its scan_out pin. The flops between them follow a serpentine over
# horizontal strips from the south, which keeps each hop short, and the serpentine is cut into
# one run for each chain.
proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_flop {flops point} {
  lassign $point px py
  set best ""
  set best_distance 0
  dict for {flop location} $flops {
    lassign $location x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Removes a net that drives nothing, its driver, and so on back along the driver's inputs
proc remove_dead_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_scan_chains {count strip} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      set box [$inst getBBox]
      dict set flops $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # Chain ends at their pins
  for {set k 0} {$k < $count} {incr k} {
    set head($k) [nearest_flop $flops [pin_center [$block findBTerm "scan_in\[$k\]"]]]
    set flops [dict remove $flops $head($k)]
    set tail($k) [nearest_flop $flops [pin_center [$block findBTerm "scan_out\[$k\]"]]]
    set flops [dict remove $flops $tail($k)]
  }

  # Serpentine order
  set keyed {}
  dict for {flop location} $flops {
    lassign $location x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set share [expr {([llength $ordered] + $count - 1) / $count}]

  for {set k 0} {$k < $count} {incr k} {
    set chain [concat $head($k) [lrange $ordered [expr {$k * $share}] [expr {($k + 1) * $share - 1}]] \
      $tail($k)]

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in_$k"]
    }
    set previous [$scan_in getNet]
    foreach flop $chain {
      [$flop findITerm SCE] connect $enable
      [$flop findITerm SCD] connect $previous
      set q [$flop findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $q connect $previous
      }
    }

    # The RTL ties scan_out low. The last flop takes over the port, and the tie cell goes once
    # it drives nothing.
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_net $tied
    puts "scan chain $k: [llength $chain] flops"
  }
}
