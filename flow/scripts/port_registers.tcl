# The port registers of RTX_PINNED_PORTS, with any inverter or buffer up to the pin, go next to
# their pins and are legalised there. That keeps the pin side short for the revised budgets.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc port_chain {bterm} {
  set cells {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next ""
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      if {[llength $loads] == 1} {
        set next [lindex $loads 0]
      }
    } else {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set next $term
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match SDFH* $master]} {
      return $cells
    }
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  utl::warn FLW 941 "no port register found behind [$bterm getName]"
  return {}
}

# The cells of RTX_FENCED_PORTS go into an exclusive fence over the column that top_keepout.tcl
# leaves rows in, so that repair buffers, which join no fence, stay out of it. The fence is drawn
# only now, because global placement diverges on an empty fence.
set fence NULL
if {[info exists ::env(RTX_FENCED_PORTS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set region [odb::dbRegion_create $block fenced_ports]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$core xMax] - round(5.4 * $dbu)}] [$core yMin] [$core xMax] \
    [expr {[$die yMin] + [$die dy] / 4}]
  set fence [odb::dbGroup_create $region fenced_ports]
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set listed 0
  foreach pattern $::env(RTX_PINNED_PORTS) {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set fenced 0
  if {$fence ne "NULL"} {
    foreach pattern $::env(RTX_FENCED_PORTS) {
      if {[string match $pattern $name]} {
        set fenced 1
      }
    }
  }
  foreach inst [port_chain $bterm] {
    if {$fenced} {
      $fence addInst $inst
    }
    set master [$inst getMaster]
    set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    incr moved
  }
}
utl::info FLW 942 "$moved port cells moved to their pins"
