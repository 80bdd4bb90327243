# Inputs for the ECO exit checks' self-tests: broken copies of real inputs, and a small constructed
# database and arrival list that stand in for them before a routed base exists.
proc logic_cells {block} {
  lmap inst [$block getInsts] {
    set master [$inst getMaster]
    expr {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] || [$master isBlock] ? [continue] : $inst}
  }
}

switch $::env(BAD_KIND) {
  small-base {
    # 400 inverters and flops in rows beside one 256x32 SRAM, with a filler and a tap cell
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    set db [ord::get_db]
    set chip [odb::dbChip_create $db [$db getTech]]
    set block [odb::dbBlock_create $chip small_base]
    set dbu [$block getDbUnitsPerMicron]
    $block setDieArea [odb::Rect x 0 0 [expr {100 * $dbu}] [expr {100 * $dbu}]]
    set masters {}
    foreach name {INVx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R FILLER_ASAP7_75t_R TAPCELL_ASAP7_75t_R} {
      lappend masters [$db findMaster $name]
    }
    for {set index 0} {$index < 400} {incr index} {
      set master [lindex $masters [expr {$index % 2}]]
      set cell [odb::dbInst_create $block $master cell_$index]
      $cell setLocation [expr {(2 + ($index % 20) * 2) * $dbu}] [expr {2 * $dbu + ($index / 20) * 270}]
      $cell setPlacementStatus PLACED
    }
    foreach master [lrange $masters 2 3] {
      set cell [odb::dbInst_create $block $master [string tolower [lindex [split [$master getName] _] 0]]_0]
      $cell setLocation [expr {50 * $dbu}] [expr {2 * $dbu}]
      $cell setPlacementStatus PLACED
    }
    # two ports on M4 at the west edge: one that may move (lg3_) and one that may not
    set m4 [[$db getTech] findLayer M4]
    foreach {name y} {lg3_rx_valid 20 scan_in 40} {
      set net [odb::dbNet_create $block $name]
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType INPUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m4 0 [expr {$y * $dbu}] [expr {$dbu / 10}] [expr {$y * $dbu + 24}]
      $bpin setPlacementStatus PLACED
    }
    set ram [odb::dbInst_create $block [$db findMaster fakeram7_256x32] u_ram]
    $ram setLocation [expr {60 * $dbu}] [expr {10 * $dbu}]
    $ram setPlacementStatus FIRM
    write_db $::env(BAD_TO)
    puts "[llength [$block getInsts]] instances written"
  }
  same {
    read_db $::env(BAD_FROM)
    write_db $::env(BAD_TO)
  }
  moved-cells {
    # every twentieth logic cell of the base one site to the east, 5% of the count
    read_db $::env(BAD_FROM)
    set moved 0
    set index 0
    foreach inst [logic_cells [ord::get_db_block]] {
      if {[incr index] % 20 == 0} {
        # FIRM cells (the port buffers) move as well, so the status is lifted for the move
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
        $inst setPlacementStatus $status
        incr moved
      }
    }
    write_db $::env(BAD_TO)
    puts "$moved cells moved"
  }
  moved-macro {
    # one SRAM or partition 2.16 um north, every other cell left alone
    read_db $::env(BAD_FROM)
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
        $inst setPlacementStatus $status
        puts "[$inst getName] moved"
        break
      }
    }
    write_db $::env(BAD_TO)
  }
  moved-pin {
    # one pin outside link group 3's ports one track along its edge, every cell left alone
    read_db $::env(BAD_FROM)
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
      if {[string match lg3_* [$bterm getName]] || ![llength [$bterm getBPins]]} {
        continue
      }
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set step [$layer getPitch]
      odb::dbBox_destroy $box
      lassign $rect x0 y0 x1 y1
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
      } else {
        odb::dbBox_create $bpin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1
      }
      puts "[$bterm getName] moved by $step"
      break
    }
    write_db $::env(BAD_TO)
  }
  small-arrivals {
    # 600 core_clk sinks from 440 to 500 ps and 60 reg_clk sinks, as the flat timing session lists
    # them
    set output [open $::env(BAD_TO) w]
    for {set index 0} {$index < 600} {incr index} {
      puts $output [format "core_clk %.1f u_group/register_%d/CLK" [expr {440.0 + ($index * 37 % 600) / 10.0}] $index]
    }
    for {set index 0} {$index < 60} {incr index} {
      puts $output [format "reg_clk %.1f u_regs/register_%d/CLK" [expr {300.0 + $index * 0.5}] $index]
    }
    close $output
  }
  late-sinks {
    # the first sink dropped, and every later one of the first hundred 150 ps late
    set input [open $::env(BAD_FROM)]
    set output [open $::env(BAD_TO) w]
    set index 0
    while {[gets $input line] >= 0} {
      incr index
      if {$index == 1} {
        continue
      }
      lassign $line clock time pin
      if {$index <= 100} {
        set time [format %.1f [expr {$time + 150.0}]]
      }
      puts $output "$clock $time $pin"
    }
    close $input
    close $output
  }
  default {
    error "unknown bad input $::env(BAD_KIND)"
  }
}
