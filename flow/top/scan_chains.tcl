# Top-level scan chains stitched by location. Chain k runs from scan_in[k] through a share of the
# top's flops into the slice scan input that the port fed in the RTL, and the slice's own chain
# carries it on to scan_out[k]. Each share starts at the flop nearest its port, ends at the flop
# nearest its slice pin, and follows a serpentine over horizontal strips in between.
proc closest_flop {flops x y} {
  set best ""
  set best_distance 0
  dict for {flop location} $flops {
    lassign $location fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# The slice pin that a scan input port feeds, through any buffers that timing-driven placement
# put on the way. Those buffers are removed, since the chain's last flop will drive the pin.
proc slice_scan_pin {net} {
  set block [ord::get_db_block]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "ldm_slice"} {
        return $iterm
      }
      if {[string match sg13g2_buf_* $master]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return ""
    }
    set output [[$next findITerm X] getNet]
    [$next findITerm A] disconnect
    odb::dbInst_destroy $next
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $output
  }
}

proc stitch_top_chains {count strip} {
  set block [ord::get_db_block]

  set enable [[$block findBTerm scan_en] getNet]

  # The reset synchronizer, the flops that rst_n clears directly, stays out of the chains. Its
  # flops take their own D as scan data, so no chain passes through its first stage.
  set reset [[$block findBTerm rst_n] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[[$inst findITerm RESET_B] getNet] eq $reset} {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
        puts "kept out of the chains: [$inst getName]"
        continue
      }
      set box [$inst getBBox]
      dict set flops $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # Chain ends: the scan input port and the slice pin on its net
  for {set k 0} {$k < $count} {incr k} {
    set port($k) [$block findBTerm "scan_in\[$k\]"]
    set net($k) [$port($k) getNet]
    set sink($k) [slice_scan_pin $net($k)]
    if {$sink($k) eq ""} {
      error "scan_in\[$k\] feeds no slice"
    }

    set box [$port($k) getBBox]
    set head($k) [closest_flop $flops [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    set flops [dict remove $flops $head($k)]
    lassign [$sink($k) getAvgXY] found x y
    set tail($k) [closest_flop $flops $x $y]
    set flops [dict remove $flops $tail($k)]
  }

  # Serpentine order
  set keyed {}
  dict for {flop location} $flops {
    lassign $location x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set share [expr {([llength $ordered] + $count - 1) / $count}]

  for {set k 0} {$k < $count} {incr k} {
    set chain [concat $head($k) [lrange $ordered [expr {$k * $share}] [expr {($k + 1) * $share - 1}]] \
      $tail($k)]

    $sink($k) disconnect
    set previous $net($k)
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
    $sink($k) connect $previous
    puts "scan chain $k: [llength $chain] top flops into [[$sink($k) getInst] getName]/[[$sink($k) getMTerm] getName]"
  }
}
