# The flow stops here on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing setup: $line"
  }
}

# The constraints are read again, which is harmless because the next step loads its own copy.
utl::redirectStringBegin
read_sdc $::env(RTX_SDC_FILE)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*not found*} $line] || [string match {*matches nothing*} $line]} {
    lappend failures "constraint: $line"
  }
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned ([$inst getOrient])"
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getSWires] eq ""} {
    lappend failures "supply net [$net getName] has no grid"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "flow check: $failure"
  }
  utl::error FLW 930 "[llength $failures] flow check failures"
}
utl::info FLW 931 "flow checks passed: constraints, endpoints, [llength $macros] macros, supplies"
