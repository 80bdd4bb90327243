# Beside link group 3's pins and along the east half of the south edge the global router keeps
# part of each layer's tracks free. Other top nets then stay clear of the room that the revised top
# needs for link group 3's moved ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set group3 [[$block findInst u_link_group3] getBBox]
set column_left [expr {[$core xMax] - round(5.4 * $dbu)}]

# The regions stop two GCells short of the partition, whose abstract leaves no M2 to M5 tracks to
# reduce, so that the adjustment doesn't underflow there (GRT-0114).
set clearance [expr {round(1.08 * $dbu)}]

set strip [list [expr {[$group3 xMax] + $clearance}] [$core yMin] $column_left [expr {[$die yMin] + [$die dy] / 4}]]
set band [list [expr {[$die xMin] + [$die dx] / 2}] [$core yMin] $column_left [expr {[$group3 yMin] - $clearance}]]
# Link group 3's own crossing nets enter the partition through the strip from its east ports. With
# 0.8 there, run t10's global route overflowed where sixteen of them meet at y 55 to 58 um. The
# strip keeps half, since the ECO frees those nets' tracks when it moves their ports.
foreach {region adjustment} [list $strip 0.5 $band 0.8] {
  set microns [lmap value $region { expr {$value / double($dbu)} }]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $microns -layer $layer -adjustment $adjustment
  }
}

# The clock layer range covers every clock net, the 2,077 gated leaf nets too, and with M6 and M7
# alone the global route of the return lists' top did not converge in 1 h 25 min. From M4 up it
# took 8 minutes.
set_routing_layers -clock M4-M7

# A port net that crosses a partition runs over it unbuffered, up to about 175 um of M6 or M7,
# from a crossing buffer that stands level with its port. Such nets keep the default rule. Routed
# again from run t11's tree-stage database with three times the width and twice the spacing on M6
# and M7, the global route kept 117 of link group 2's 136 crossing nets and 112 of link group 1's
# on M2 and M3 in the channels between the partitions, where t11's nets reached 1,154 ps of slew;
# without the rule it put 114 and 108 of them on M6 or M7, with no overflow (top closure record).
