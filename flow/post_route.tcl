# after detailed routing: the keep-outs over the spare gates' outputs are released
source [file join [file dirname [info script]] keepouts.tcl]
spare_keepouts_release
