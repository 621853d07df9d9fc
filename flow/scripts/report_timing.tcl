# Timing, area and cell counts of a saved stage at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(ODB_FILE)]]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells and utilization
# Utilization counts standard cells and taps over the core less the memories
# and their 1 um halos.
set halo 1.0
set std_count 0
set tap_count 0
set macro_count 0
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } else {
    if {[string match TAPCELL* [$master getName]]} {
      incr tap_count
    } else {
      incr std_count
    }
    set std_area [expr {$std_area + $width * $height}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set die [$block getDieArea]
puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report "standard cells $std_count, taps $tap_count, macros $macro_count"
puts $report [format "standard cell area %.1f um2, utilization %.1f%%" $std_area \
  [expr {100.0 * $std_area / ($core_area - $macro_area)}]]
set flops [llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]]
puts $report "scan flops $flops"
puts $report ""

close $report

# Setup at the slow corner
report_worst_slack -max -digits 1 >> $::env(TIMING_REPORT)
report_tns -max -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_REPORT)
