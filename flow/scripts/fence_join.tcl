# Buffers and inverters on the data nets of fenced port cells join their fence before
# legalisation, repair buffers among them. Outside the fence, the column would push them tens of
# microns away. Scan, clock and wide nets are left out, which keeps the scan enable tree out.
set block [ord::get_db_block]
set fence [$block findGroup fenced_ports]
if {$fence ne "NULL"} {
  set frontier [$fence getInsts]
  while {[llength $frontier] > 0} {
    set inst [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI CLK}} {
        continue
      }
      if {[llength [$net getITerms]] > 3} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[regexp {^(BUF|INV|HB)} [[$neighbour getMaster] getName]] && [$neighbour getGroup] eq "NULL"} {
          $fence addInst $neighbour
          lappend frontier $neighbour
        }
      }
    }
  }
  utl::info FLW 943 "[llength [$fence getInsts]] cells in the fence beside link group 3's pins"
}
