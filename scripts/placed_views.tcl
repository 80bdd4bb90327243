# libraries
define_corners slow fast
foreach file $::env(LIBERTY_SLOW) {
  read_liberty -corner slow $file
}
foreach file $::env(LIBERTY_FAST) {
  read_liberty -corner fast $file
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# netlist without physical cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
file mkdir $::env(VIEW_DIR)/layout $::env(VIEW_DIR)/parasitics
write_verilog -remove_cells $physical $::env(VIEW_DIR)/layout/final.v
write_db $::env(VIEW_DIR)/layout/final.odb

# parasitics from placement
source $::env(PLATFORM_DIR)/setRC.tcl
set stem $::env(VIEW_DIR)/parasitics/estimate
estimate_parasitics -placement -spef_file $stem.spef

# The layout is flat and its names hold slashes, so the divider becomes a bar, as in the
# extracted parasitics that replace these files.
# Each is named as sign-off names its extracted corners.
foreach {corner name} {slow SS fast FF} {
  set input [open ${stem}_$corner.spef]
  set text [read $input]
  close $input
  regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
  set output [open $::env(VIEW_DIR)/parasitics/$name.spef w]
  puts -nonewline $output $text
  close $output
  file delete ${stem}_$corner.spef
}
