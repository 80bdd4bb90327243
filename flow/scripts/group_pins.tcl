set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# crossbar west, link east, the rest north
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match xb_* $name]} {
    lappend west $name
  } elseif {[string match lg_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}

# the north pins go between the two RAM pairs, clear of the macros
set gap_left {}
set gap_right {}
set core_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $core_top} {
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre < [[$block getDieArea] xMax] / 2} {
    if {$gap_left eq "" || [$box xMax] > $gap_left} {
      set gap_left [$box xMax]
    }
  } elseif {$gap_right eq "" || [$box xMin] < $gap_right} {
    set gap_right [$box xMin]
  }
}
set north_region [format "top:%.3f-%.3f" [expr {$gap_left / double($dbu) + 2.0}] [expr {$gap_right / double($dbu) - 2.0}]]

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region $north_region
