# Settings ahead of the clock tree

source [file join [file dirname [info script]] .. route legalize.tcl]
