set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]

# pin sides, link groups 0 to 3 north to south
set west {}
set north {}
foreach index {0 1 2 3} {
  set east($index) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match qm_* $name]} {
    lappend west $name
  } elseif {[regexp {^lg(\d)_} $name -> group]} {
    lappend east($group) $name
  } else {
    lappend north $name
  }
}

set west_column_end {}
foreach inst [$block getInsts] {
  if {[string match u_link_group1 [$inst getName]]} {
    set west_column_end [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}

set_io_pin_constraint -pin_names $west -region left:*
# a gap of 5.4 um between groups keeps one group's port cells out of the next group's rows
foreach index {0 1 2 3} {
  set top [expr {$height * (4 - $index) / 4.0 - 5.4}]
  set bottom [expr {$height * (3 - $index) / 4.0 + 5.4}]
  set_io_pin_constraint -pin_names $east($index) -region [format "right:%.3f-%.3f" $bottom $top]
}
set_io_pin_constraint -pin_names $north -region [format "top:0-%.3f" $west_column_end]
