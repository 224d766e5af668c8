# after the first global placement: the spare cells, then the scan chains, which leave the spares out
source [file join [file dirname [file normalize [info script]]] spares.tcl]
source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
