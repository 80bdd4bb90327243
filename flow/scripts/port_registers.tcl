# The port registers of RTX_PINNED_PORTS, with any inverter or buffer up to the pin, go next to
# their pins and are legalised there. That keeps the pin side short for the revised budgets.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc port_chain {bterm} {
  set cells {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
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

proc port_move {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $left $bottom
}

# No cell can stand over a partition, so a port net that crosses one is driven from its end by one
# strong buffer; a repair buffer there would be legalised back beside its driver. Between the
# register and a partition's input pin, the inverters and buffers follow the register to its pin
# and the new buffer drives the crossing. Ahead of a register fed by a partition's output pin, the
# new buffer stands at that pin.
set ::rtx_crossing_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set ::rtx_crossing_reach [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
set crossings 0

# A crossing buffer is legalised here, on the nearest free sites of a row, and made FIRM, so that no
# later step moves it. In run t10 it was PLACED, and link group 2's buffers, set level with their
# ports at y 70 to 80 um, were found at y 20 to 25 um after the placement's wire-length moves, which
# cost nothing there (the buffer's two nets together are as long anywhere on that run). The wire to
# the register then took M2 along the south edge, 10 kohm, and 863 ps of slew.
set ::rtx_firm_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo 0
    if {[[$inst getMaster] isBlock]} {
      set halo [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
    }
    lappend ::rtx_firm_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc port_fix {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {round(15.0 * $dbu)}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $width), [$core xMax] - $width)}]
  # the fixed boxes within reach, and the row segments within reach, nearest first
  set near {}
  foreach other $::rtx_firm_boxes {
    lassign $other x0 y0 x1 y1
    if {$x1 > $x - $reach - $width && $x0 < $x + $reach + $width && $y1 > $y - $reach - $height && $y0 < $y + $reach + $height} {
      lappend near $other
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach && [$box xMin] < $x + $reach && [$box xMax] > $x - $reach} {
      lappend rows [list $distance $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set blocked [lmap other $near { expr {[lindex $other 1] < [$box yMin] + $height && [lindex $other 3] > [$box yMin] ? $other : [continue]} }]
    set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach other $blocked {
          if {$left < [lindex $other 2] && $left + $width > [lindex $other 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus FIRM
          lappend ::rtx_firm_boxes [list $left [$box yMin] [expr {$left + $width}] [expr {[$box yMin] + $height}]]
          return
        }
      }
    }
  }
  utl::error FLW 945 "no free site within 15 um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [$inst getName]"
}

proc port_single_load {net} {
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc port_crossing {bterm register x y} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]_crossing
  set moved {}
  if {[$bterm getIoType] eq "INPUT"} {
    set net [[$register findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set load [port_single_load $net]
      if {$load eq "" || [[[$load getInst] getMaster] isBlock]} {
        break
      }
      set inst [$load getInst]
      if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        return ""
      }
      lappend moved $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {$load eq "" || ![[[$load getInst] getMaster] isBlock]} {
      return ""
    }
    set pin_box [$load getBBox]
    set far [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y)}]
    if {$far < $::rtx_crossing_reach} {
      return ""
    }
    foreach inst $moved {
      port_move $inst $x $y
    }
    set buffer [odb::dbInst_create $block $::rtx_crossing_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $load connect $output
    port_fix $buffer $x $y
    return $buffer
  }

  set net [[$register findITerm D] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    return ""
  }
  set inst [$driver getInst]
  set pin_box [$driver getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {abs($pin_x - $x) + abs($pin_y - $y) < $::rtx_crossing_reach} {
    return ""
  }
  set box [$inst getBBox]
  set step [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  # In the channel beside a side pin the buffer stands level with the port, so that its long
  # wire runs straight over the partition and the partition's own driver takes the jog. Run t8e
  # had 5 pins at up to 643 ps of slew, each a crossing with a 46 um jog at its far end.
  # the partition's edge that the pin lies on is the nearest one; a pin's centre lies inside it
  set edges [list [expr {[$box xMax] - $pin_x}] east [expr {$pin_x - [$box xMin]}] west \
    [expr {[$box yMax] - $pin_y}] north [expr {$pin_y - [$box yMin]}] south]
  set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  if {$side eq "east"} {
    set pin_x [expr {[$box xMax] + $step}]
    set pin_y [expr {min(max($y, [$box yMin] + $step), [$box yMax] - $step)}]
  } elseif {$side eq "west"} {
    set pin_x [expr {[$box xMin] - $step}]
    set pin_y [expr {min(max($y, [$box yMin] + $step), [$box yMax] - $step)}]
  } elseif {$side eq "north"} {
    set pin_y [expr {[$box yMax] + $step}]
  } else {
    set pin_y [expr {[$box yMin] - $step}]
  }
  set buffer [odb::dbInst_create $block $::rtx_crossing_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  port_fix $buffer $pin_x $pin_y
  return $buffer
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
  set chain [port_chain $bterm]
  foreach inst $chain {
    if {$fenced} {
      $fence addInst $inst
    }
    port_move $inst $x $y
    incr moved
  }
  if {[llength $chain] > 0} {
    set crossing [port_crossing $bterm [lindex $chain end] $x $y]
    if {$crossing ne ""} {
      if {$fenced} {
        $fence addInst $crossing
      }
      incr crossings
    }
  }
}
utl::info FLW 942 "$moved port cells moved to their pins"
utl::info FLW 944 "$crossings port nets driven across a partition by a [$::rtx_crossing_master getName]"
