# Worst setup paths as a table, one for each register group pair: slack, startpoint, endpoint and
# logic depth. Bits of one bus form one group. The depth counts the combinational cells between
# the launching register (or input port) and the endpoint, buffers and inverters included.
proc report_worst_paths {file count} {
  set rows {}
  foreach end [find_timing_paths -path_delay max -group_path_count [expr {$count * 100}] \
    -endpoint_path_count 1] {
    set pins [lreverse [[$end path] pins]]
    set start [get_full_name [lindex $pins 0]]
    set depth 0
    foreach pin $pins {
      if {[$pin is_top_level_port] || ![$pin is_driver]} {
        continue
      }
      set cell [sta::sta_to_db_inst [$pin instance]]
      set master [$cell getMaster]
      if {![$master isSequential]} {
        incr depth
      } elseif {![string match *lgcp* [$master getName]]} {
        set start [get_full_name [$pin instance]]
        set depth 0
      }
    }
    lappend rows [list [sta::time_sta_ui [$end slack]] $depth $start [get_full_name [$end pin]]]
  }

  set stream [open $file w]
  puts $stream [format "%-9s %-5s  %-50s %s" slack depth startpoint endpoint]
  set groups {}
  foreach row [lsort -real -index 0 $rows] {
    set group [regsub -all {\[\d+\]} [lrange $row 2 3] {[*]}]
    if {[dict exists $groups $group]} {
      continue
    }
    dict set groups $group 1
    puts $stream [format "%-9.3f %-5d  %-50s %s" {*}$row]
    if {[dict size $groups] == $count} {
      break
    }
  }
  close $stream
}
