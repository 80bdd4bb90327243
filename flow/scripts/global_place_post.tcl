set hooks [file dirname [info script]]
if {[info exists ::env(RTX_PINNED_PORTS)]} {
  source [file join $hooks port_registers.tcl]
}
source [file join $hooks scan_stitch.tcl]
source [file join $hooks flow_checks.tcl]
