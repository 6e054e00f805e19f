# scan chains first, then the spares, so that no spare flop joins a chain
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
