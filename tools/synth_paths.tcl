# synth_units.tcl, then the estimate's latest paths and the worst path into each group of
# registers: TOP SDC NETLIST REPORT_DIR SOURCES..., with SYNTH_PATHS_TO (endpoint patterns)
# and SYNTH_PATH_PAIRS (FROM>TO patterns)

source [file join [file dirname [info script]] synth_units.tcl]

report_estimate -path_count 4 > $reports/synth_estimate.txt

set pattern_paths [expr {[info exists ::env(SYNTH_PATHS_TO)] ? $::env(SYNTH_PATHS_TO) : {}}]
foreach to $pattern_paths {
  set name [string map {/ _ * x} $to]
  report_checks -to [list $to] -path_count 1 > $reports/path_to_$name.txt
}

set pair_paths [expr {[info exists ::env(SYNTH_PATH_PAIRS)] ? $::env(SYNTH_PATH_PAIRS) : {}}]
foreach pair $pair_paths {
  lassign [split $pair ">"] from to
  set name [string map {/ _ * x} "${from}_to_$to"]
  report_checks -from [list $from] -to [list $to] -path_count 1 > $reports/path_$name.txt
}
