# Fillers and taps carry no logic and are placed afresh around any change, so they are left out
# of both the count and the changes.
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}
}

proc instances {path} {
  if {![file readable $path]} {
    puts "FAIL disturbance: cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set found [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    dict set found [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master isBlock]]
  }
  odb::dbDatabase_destroy $db
  return $found
}

# every pin's shapes, by port name: layer and box of each
proc pin_shapes {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set found [dict create]
  foreach bterm [[[$db getChip] getBlock] getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set found [$bterm getName] [lsort $shapes]
  }
  odb::dbDatabase_destroy $db
  return $found
}

set base [instances $::env(ECO_BASE_ODB)]
set revised [instances $::env(ECO_ODB)]
set limit_pct $::env(ECO_LIMIT_PCT)

# changes by kind
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name entry} $revised {
  if {![dict exists $base $name]} {
    dict lappend changes added $name
    continue
  }
  lassign [dict get $base $name] master location orient
  lassign $entry new_master new_location new_orient
  if {$master ne $new_master} {
    dict lappend changes resized $name
  }
  if {$location ne $new_location || $orient ne $new_orient} {
    dict lappend changes moved $name
  }
}
dict for {name entry} $base {
  if {![dict exists $revised $name]} {
    dict lappend changes removed $name
  }
}

# A cell that is both resized and moved counts once.
set changed [lsort -unique [concat {*}[dict values $changes]]]
set count [dict size $base]
set share [expr {100.0 * [llength $changed] / $count}]
set listing [open $::env(ECO_REPORT) w]
dict for {kind names} $changes {
  puts "$kind: [llength $names]"
  foreach name [lsort $names] {
    puts $listing "$kind $name"
  }
}
close $listing
set failed 0

# The SRAMs and partitions are frozen in place.
set macros [lmap name $changed {
  set entry [expr {[dict exists $base $name] ? [dict get $base $name] : [dict get $revised $name]}]
  expr {[lindex $entry 3] ? $name : [continue]}
}]
set verdict [expr {[llength $macros] ? "FAIL" : "PASS"}]
puts "$verdict macros: [llength $macros] SRAMs or partitions added, removed, resized or moved [lrange $macros 0 9]"
if {[llength $macros]} {
  set failed 1
}

set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s disturbance: %d of the base's %d top-level instances changed (%.2f%%), at most %s%%" \
  $verdict [llength $changed] $count $share $limit_pct]
if {$verdict ne "PASS"} {
  set failed 1
}
# Pins that the revision does not move (ECO_MOVED_PINS, a glob) keep their shapes. signoff's frozen
# check compares them too, but it cannot judge the order of a pin whose neighbour on the edge was
# one of the moved pins, and its configuration leaves that pin out; this comparison still holds it.
set base_pins [pin_shapes $::env(ECO_BASE_ODB)]
set revised_pins [pin_shapes $::env(ECO_ODB)]
set pin_changes {}
set kept 0
dict for {name shapes} $base_pins {
  if {[string match $::env(ECO_MOVED_PINS) $name]} {
    continue
  }
  incr kept
  if {![dict exists $revised_pins $name] || [dict get $revised_pins $name] ne $shapes} {
    lappend pin_changes $name
  }
}
dict for {name shapes} $revised_pins {
  if {![string match $::env(ECO_MOVED_PINS) $name] && ![dict exists $base_pins $name]} {
    lappend pin_changes $name
  }
}
set verdict [expr {[llength $pin_changes] || !$kept ? "FAIL" : "PASS"}]
puts "$verdict pins: [llength $pin_changes] of the base's $kept pins outside $::env(ECO_MOVED_PINS) changed [lrange $pin_changes 0 9]"
if {$verdict ne "PASS"} {
  set failed 1
}
exit $failed
