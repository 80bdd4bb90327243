set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set delay_master [[ord::get_db] findMaster $::env(RTX_CLOCK_DELAY_CELL)]

proc rtx_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc rtx_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rtx_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the buffer that drives a net, or NULL for the port and for clock gates
proc rtx_buffer_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![rtx_is_buffer [$driver getInst]]} {
    return NULL
  }
  return [$driver getInst]
}

proc rtx_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && (([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock])} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc rtx_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# clock gates beside their branches
# The placer puts a gate by its enable logic, and the tree builder puts the first buffer of the
# gate's branch by its registers, up to 30 um away. ICGx1 then drives that wire itself, at over
# 100 ps of slew, so each gate moves next to the buffer that it drives.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![rtx_is_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
}

# leaf buffers on their registers
# A leaf buffer that the tree builder left further than 8 um from its registers' centre moves there.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffer [rtx_buffer_driver $net]
  set sinks [rtx_clock_sinks $net]
  if {$buffer eq "NULL" || [llength $sinks] == 0 || [llength $sinks] != [llength [$net getITerms]] - 1} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [rtx_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$buffer getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > 8 * $dbu} {
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
  }
}

# whether a clock buffer sits behind a clock gate
proc rtx_gated {buffer} {
  for {set up $buffer} {$up ne "NULL"} {set up [rtx_buffer_driver [[$up findITerm A] getNet]]} {
    set source [[[$up findITerm A] getNet] getFirstOutput]
    if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SRAM clock buffers
# Each SRAM clock pin gets a leaf buffer of its own just outside the macro's edge, fed from the
# net that feeds the nearest register leaf, so that it sits as deep in the tree as the registers.
set leaves {}
foreach net [$block getNets] {
  set buffer [rtx_buffer_driver $net]
  if {[$net getSigType] ne "CLOCK" || $buffer eq "NULL" || [llength [rtx_clock_sinks $net]] == 0} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  if {[rtx_buffer_driver $input] ne "NULL" && ![rtx_gated $buffer]} {
    lappend leaves [list {*}[$buffer getLocation] $input]
  }
}
set index 0
foreach name $::rtx_sram_clock_pins {
  set ram [$block findInst $name]
  set pin [$ram findITerm clk]
  lassign [rtx_centre $pin] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y input
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $input
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master clock_sram_$index]
  set net [odb::dbNet_create $block clock_sram_${index}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$ram getBBox]
  if {$x >= [$box xMax]} {
    set buffer_x [expr {[$box xMax] + round(0.5 * $dbu)}]
  } else {
    set buffer_x [expr {[$box xMin] - round(0.5 * $dbu) - [$leaf_master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {min($y, [[$block getCoreArea] yMax] - [$leaf_master getHeight])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 941 "$name clock on its own buffer clock_sram_$index, fed from [$best getName]"
  incr index
}

# branch balance
# Each group of sinks behind one anchor pin (a gate's clock pin, an SRAM buffer's input, or a
# register leaf's input) is matched to the mean arrival of the free registers: an early one gets a
# delay buffer ahead of it. A late gate or SRAM buffer can first move up to the input net of the
# buffer that feeds it, which a tree built with -no_insertion_delay needs, since it hangs every gate
# on a leaf. Lifts come first, so that no lift undoes a delay.
# Register leaves are only delayed, and a gate or SRAM buffer is lifted RTX_CLOCK_LIFTS times at
# most: each lift loads a longer net higher up, and unbounded lifting slowed the whole tree by 160 ps.
set_propagated_clock [all_clocks]
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set sinks {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[rtx_is_buffer [$iterm getInst]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[[[$iterm getInst] getMaster] isSequential]} {
          lappend sinks [rtx_sta_pin $iterm]
        }
      }
    }
    lappend groups [list [$inst findITerm CLK] $sinks $::env(RTX_CLOCK_LIFTS)]
  } elseif {[string match clock_sram_* [$inst getName]]} {
    set sinks [lmap iterm [rtx_clock_sinks [[$inst findITerm Y] getNet]] { rtx_sta_pin $iterm }]
    lappend groups [list [$inst findITerm A] $sinks $::env(RTX_CLOCK_LIFTS)]
  }
}
set free {}
foreach net [$block getNets] {
  set buffer [rtx_buffer_driver $net]
  if {[$net getSigType] ne "CLOCK" || $buffer eq "NULL" || [string match clock_sram_* [$buffer getName]]} {
    continue
  }
  set gated [rtx_gated $buffer]
  set sinks [lmap iterm [rtx_clock_sinks $net] { rtx_sta_pin $iterm }]
  if {!$gated && [llength $sinks] > 0} {
    lappend groups [list [$buffer findITerm A] $sinks 0]
    lappend free {*}$sinks
  }
}

# A lifted anchor hangs on a copy of the buffer that fed its old net, driven from that buffer's
# input net, and not on that net itself. In run p12 the 24 gates lifted onto spine 0's net loaded
# it with 79 fF against 13 to 32 fF on the other spines, so spine 0 took 187 ps against 81 to
# 135 ps, and every register below it came 90 ps late: the worst setup path (-147.7 ps) began
# there and the worst hold path (-22.4 ps) had the same spread between spines 1 and 2.
proc rtx_lift_net {above} {
  set block [ord::get_db_block]
  set name clock_lift_[$above getName]
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [$above getMaster] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$above findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$above getLocation]
    $buffer setPlacementStatus PLACED
  }
  return [[$buffer findITerm Y] getNet]
}

# a lift buffer stands at the centre of its loads
proc rtx_centre_lift_buffers {} {
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match clock_lift_* [$buffer getName]]} {
      continue
    }
    set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [rtx_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  }
}

# A spine whose net carries more than RTX_CLOCK_SPINE_LOADS buffers after the lifts is split: a
# copy of its buffer, from the same input, takes the northern half of its loads, and each stands
# at the centre of its own. In run p16 spine 0 drove eight taps and eight lift buffers (47.8 fF,
# 84 ps) against two on spine 2, and the worst setup path was launched below it at 245 ps and
# captured below spine 3 at 193 ps.
proc rtx_centre_on_loads {buffer} {
  set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 0} {
    return
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [rtx_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
}
proc rtx_split_spines {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach spine [$block getInsts] {
    if {![regexp {^clock_spine_[0-9]+$} [$spine getName]]} {
      continue
    }
    set net [[$spine findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm [lindex [rtx_centre $iterm] 1]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set sorted [lsort -integer -index 1 $loads]
    set copy [odb::dbInst_create $block [$spine getMaster] [$spine getName]_split]
    set output [odb::dbNet_create $block [$spine getName]_split_clk]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$spine findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    rtx_centre_on_loads $spine
    rtx_centre_on_loads $copy
    utl::info FLW 945 "[$spine getName]: [llength $loads] loads, the northern half moved to [$copy getName]"
    incr split
  }
  return $split
}

set tolerance $::env(RTX_CLOCK_BALANCE_PS)
set delays 0
set lifts 0
foreach phase {lift delay} {
  if {$phase eq "delay" && [info exists ::env(RTX_CLOCK_SPINE_LOADS)]} {
    rtx_split_spines $::env(RTX_CLOCK_SPINE_LOADS)
  }
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set target [rtx_mean_arrival $free]
    set changed 0
    set means [lmap group $groups { rtx_mean_arrival [lindex $group 1] }]
    set index -1
    foreach group $groups mean $means {
      incr index
      set anchor [lindex $group 0]
      if {$phase eq "lift" && $mean > $target + $tolerance && [lindex $group 2] > 0} {
        lset groups $index 2 [expr {[lindex $group 2] - 1}]
        set above [rtx_buffer_driver [$anchor getNet]]
        if {$above eq "NULL" || [rtx_buffer_driver [[$above findITerm A] getNet]] eq "NULL"} {
          continue
        }
        set net [rtx_lift_net $above]
        $anchor disconnect
        $anchor connect $net
        incr lifts
        incr changed
      } elseif {$phase eq "delay" && $mean < $target - $tolerance} {
        set net [$anchor getNet]
        set buffer [odb::dbInst_create $block $delay_master clock_delay_[incr delays]]
        set output [odb::dbNet_create $block clock_delay_${delays}_clk]
        $output setSigType CLOCK
        $anchor disconnect
        $anchor connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[rtx_centre $anchor]
        $buffer setPlacementStatus PLACED
        incr changed
      }
    }
    rtx_centre_lift_buffers
    utl::info FLW 942 [format "clock balance, %s round %d: free registers at %.1f ps, %d anchors changed" $phase $round $target $changed]
    if {$changed == 0} {
      break
    }
  }
}
utl::info FLW 943 "clock balance: $lifts anchors lifted, $delays delay buffers"

# the partition's mean insertion from its clock pin, for the top's tree
estimate_parasitics -placement
set insertion [expr {[rtx_mean_arrival $free] - [get_property [get_pins clock_root/A] arrival_max_rise]}]
set views [file join [file dirname $::env(RESULTS_DIR)] views]
file mkdir $views
set channel [open [file join $views clock_insertion_ps] w]
puts $channel [format %.1f $insertion]
close $channel

# trunk rule
# The root's, the spines', the taps' and the lift buffers' nets keep the minimum width and get
# twice the minimum spacing on M4 and M5. A wider wire falls under the LEF's wide-wire rules: at
# three times the width, run p13 kept 0.072 um of spacing in its rule and still left 145 spacing
# misses in signoff's routing check, 12 Rect Only marks and two 'M4 may not bend' markers in
# its DRC, all on these nets; run p12's rule of 0.048 um left 101. The deck bars widths of an
# even multiple of the minimum (M4.W.3, M5.W.3).
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [regexp {^(clock_trunk|clock_spine_[0-9]+(_split)?_clk|clock_tap_[0-9]+_[0-9]+_clk|clock_lift_clock_(spine|tap)_[0-9_]+_clk)$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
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
