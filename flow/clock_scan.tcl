# After the tree: scan chains along its leaves, then the SRAM clocks and repair

source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] sram_clock_attach.tcl]
