set block [ord::get_db_block]

proc rtx_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc rtx_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# the trunk tap or clock gate that a clock pin hangs under
proc rtx_tap {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set driver [$output getInst]
    if {[string match clock_trunk_* [$driver getName]] || [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the last trunk buffer above a clock pin: through the tap's register root, its tree and any
# clock gate
proc rtx_trunk_end {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set driver [$output getInst]
    if {[string match clock_trunk_* [$driver getName]] && ![string match *_registers [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers by tap, clock gates' registers included
array unset under
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set tap [rtx_trunk_end $clock]
  if {$tap ne ""} {
    lappend under([$tap getName]) [rtx_sta_pin $clock]
  }
}

# one trunk stage ahead of a pin
proc rtx_trunk_stage {iterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  set anchor [$iterm getInst]
  if {[[$anchor getMaster] isBlock]} {
    set anchor [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  }
  $buffer setLocation {*}[$anchor getLocation]
  $buffer setPlacementStatus PLACED
  assign_ndr -ndr rtx_trunk -net ${name}_clock
}

# The partition clock pins are brought level with the latest of them, one trunk stage at a time.
# A partition's registers arrive its own insertion after its pin, and the top's registers are
# then balanced to that time.
set insertion [string trim [read [open $::env(RTX_BLOCK_INSERTION_FILE)]]]
set partition_pins {}
foreach index {0 1 2 3} {
  lappend partition_pins [[$block findInst u_link_group$index] findITerm core_clk]
}
set latest [tcl::mathfunc::max {*}[lmap pin $partition_pins { get_property [rtx_sta_pin $pin] arrival_max_rise }]]
for {set round 0} {$round < 4} {incr round} {
  set early 0
  foreach pin $partition_pins {
    if {[get_property [rtx_sta_pin $pin] arrival_max_rise] < $latest - 20} {
      rtx_trunk_stage $pin clock_trunk_[[$pin getInst] getName]_pad$round
      incr early
    }
  }
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach pin $partition_pins {
  utl::info FLW 972 [format "%s clock pin at %.1f ps, partition registers from about %.1f ps" \
    [[$pin getInst] getName] [get_property [rtx_sta_pin $pin] arrival_max_rise] [expr {[get_property [rtx_sta_pin $pin] arrival_max_rise] + $insertion}]]
}

# Each tap whose registers arrive early by more than half a trunk stage gets one more trunk buffer
# ahead of its last one, round by round, so that every tap arrives with the one that was latest, or
# with the partitions' registers if those are later. The added
# stages are the trunk's own cell on short wires, as are the taps' branches.
for {set round 0} {$round < 10} {incr round} {
  set means {}
  foreach name [array names under] {
    dict set means $name [rtx_mean_arrival $under($name)]
  }
  if {$round == 0} {
    set target [expr {max([tcl::mathfunc::max {*}[dict values $means]], $latest + $insertion)}]
  }
  set early 0
  dict for {name mean} $means {
    if {$round == 0} {
      utl::info FLW 971 [format "%s: %d registers at a mean of %.1f ps" $name [llength $under($name)] $mean]
    }
    if {$mean > $target - 20} {
      continue
    }
    incr early
    rtx_trunk_stage [[$block findInst $name] findITerm A] ${name}_pad$round
  }
  utl::info FLW 975 [format "tap balance round %d: target %.1f ps, %d taps early" $round $target $early]
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}
# A clock gate whose registers arrive early against the rest of its tap gets a buffer of the
# tree's own type ahead of its clock pin, at most three.
array unset gated
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  for {set depth 0} {$depth < 8 && $driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {incr depth} {
    set input [[$driver getInst] findITerm A]
    set driver [expr {$input eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
  }
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend gated([[$driver getInst] getName]) [rtx_sta_pin [$inst findITerm CLK]]
  }
}
set tree_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set padded 0
  foreach name [array names gated] {
    set gate [$block findInst $name]
    set clock [$gate findITerm CLK]
    set tap [rtx_trunk_end $clock]
    if {$tap eq ""} {
      continue
    }
    set mean [rtx_mean_arrival $gated($name)]
    set reference [rtx_mean_arrival $under([$tap getName])]
    if {$mean > $reference - 20} {
      continue
    }
    incr padded
    set buffer [odb::dbInst_create $block $tree_master [$gate getId]_clock_pad$round]
    set output [odb::dbNet_create $block [$gate getId]_clock_pad${round}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$clock getNet]
    $clock disconnect
    $clock connect $output
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 977 "gate balance round $round: $padded clock gates early"
  if {$padded == 0} {
    break
  }
}

set registers {}
foreach name [array names under] {
  lappend registers {*}$under($name)
}
foreach name [lsort [array names under]] {
  utl::info FLW 976 [format "%s: %d registers at a mean of %.1f ps" $name [llength $under($name)] [rtx_mean_arrival $under($name)]]
}

global_connect

# Each SRAM clock pin gets a buffer of the tree's own type beside it, fed from the net above the
# nearest free register's leaf buffer, so that the SRAM passes as many cells as that register.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    continue
  }
  set tap [rtx_trunk_end [$inst findITerm CLK]]
  set gate [rtx_tap [$inst findITerm CLK]]
  if {$tap ne "" && $gate ne "" && ![string match ICG* [[$gate getMaster] getName]]} {
    lappend leaves [list {*}[[$inst getBBox] xMin] [[$inst getBBox] yMin] [[[$leaf getInst] findITerm A] getNet] [lindex [split [$inst getName] /] 0]]
  }
}
set tree_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach entry $::rtx_sram_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # The nearest register of the SRAM's own unit is taken, if it has one: in run t11 bank 0's state
  # RAM hung on a north-band register's tree, 58 ps after the bank's registers that write it at
  # FF, and missed hold by 12.1 ps at its write data.
  set unit [lindex [split $name /] 0]
  set own [llength [lsearch -all -exact -index 3 $leaves $unit]]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net leaf_unit
    if {$own > 0 && $leaf_unit ne $unit} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "no register leaf for the clock of $name"
  }
  set buffer [odb::dbInst_create $block $tree_master clock_[string map {/ _} $name]]
  set buffer_name [$buffer getName]
  set output [odb::dbNet_create $block ${buffer_name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 974 "$name clock on its own buffer from [$best getName], [expr {$best_distance / 1000.0}] um away"
}
global_connect

# The port budgets count from the built tree's mean arrival, so the constraints are read again
# before the repair that the flow's own tree step skips.
set ::clock_tree_built 1
read_sdc $::env(RTX_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
