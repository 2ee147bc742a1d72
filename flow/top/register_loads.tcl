# Nets that reach both the slices and the top's own registers give the registers a buffer of their
# own, next to the net's driver. The slice pins then stay ahead of the registers' fanout tree,
# since a slice spends most of the cycle on its own tree behind such a pin.
proc buffer_register_loads {net name} {
  set block [ord::get_db_block]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend loads $iterm
    }
  }

  set branch [odb::dbNet_create $block $name]
  # The buffer and its net need different names, since one netlist holds both
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }

  if {$driver ne ""} {
    set box [$driver getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "[llength $loads] register pins of [$net getName] moved behind ${name}_buffer"
}
