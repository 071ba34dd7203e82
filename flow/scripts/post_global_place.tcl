# After global placement: spare cell clusters, then supplies and the spine's density caps
# Both scripts are sourced inside the flow's hook procedure, so they keep what they share in
# global variables.
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
source [file join [file dirname [info script]] strip_ties.tcl]
