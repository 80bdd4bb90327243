# No row is left beside link group 3's pins or along the east half of the south edge, because the
# revised top needs that room for link group 3's moved ports. A column along the east edge keeps
# its rows for link group 3's own port registers, which go next to their pins after global
# placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set group3 [[$block findInst u_link_group3] getBBox]
set pins_top [expr {[$die yMin] + [$die dy] / 4}]
set column_left [expr {[$core xMax] - round(5.4 * $dbu)}]
set band_left [expr {[$die xMin] + [$die dx] / 2}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $pins_top} {
    continue
  }
  if {[$box yMax] <= [$group3 yMin]} {
    set cut_left $band_left
  } else {
    set cut_left [$group3 xMax]
  }
  if {[$box xMax] <= $cut_left || [$box xMin] >= $column_left} {
    continue
  }

  # the row keeps its parts west and east of the cut, on its own site grid
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set west_sites [expr {max(0, ($cut_left - $origin_x) / $width)}]
  set east_x [expr {$origin_x + (($column_left - $origin_x + $width - 1) / $width) * $width}]
  set east_sites [expr {([$box xMax] - $east_x) / $width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $width
  }
}

