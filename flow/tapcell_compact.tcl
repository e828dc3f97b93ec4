# Taps, then the table clock gates and spare groups on their reserved sites

source [file join [file dirname [info script]] tapcell.tcl]
source [file join [file dirname [info script]] floorplan_reserve.tcl]
