# Route repair of the top, run as its POST_DETAIL_ROUTE_TCL

source [file join [file dirname [info script]] route_repair.tcl]

# A few M4 spacing markers stayed at the partitions' edge pins after the rounds.
finish_route -verbose
