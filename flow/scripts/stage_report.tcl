# Summary of a saved stage: slack per corner, clock, congestion, router markers, area

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE_NAME)

# Detailed route writes no constraints of its own, so it takes those of global route.
set constraints $stage.sdc
if {![file exists $::env(RESULTS_DIR)/$constraints]} {
  set constraints 5_1_grt.sdc
}
load_design $stage.odb $constraints
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}

# Parasitics for the stage
# Routed stages are extracted. Global route and earlier use estimates, since the
# guides of a reloaded database are not trusted for timing by every timer.
if {[string match 5_2* $stage] || [string match 6_* $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_report.spef
  read_spef $::env(RESULTS_DIR)/${stage}_report.spef
  set parasitics extracted
} elseif {[string match 5_1* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

proc worst_slack {delay corner} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc total_negative_slack {corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format %.1f $total]
}

set lines {}
lappend lines "stage $stage, parasitics: $parasitics"

# Timing
lappend lines "setup wns slow (ps)    [worst_slack max slow]"
lappend lines "setup tns slow (ps)    [total_negative_slack slow]"
lappend lines "hold wns slow (ps)     [worst_slack min slow]"
lappend lines "hold wns fast (ps)     [worst_slack min fast]"

# Clock arrival by kind of sink
# The arrival properties are the worst over the loaded corners, so the late one is
# the slow corner's. Clock gates are reported apart, as they sit above their leaves.
# A partition's own insertion shows only in the latency report, which adds it.
if {![string match 3_* $stage]} {
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
    if {[string match fakeram* [$master getName]]} {
      lappend arrivals(memories) $arrival
    } elseif {[$master isBlock]} {
      lappend arrivals(partitions) $arrival
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
      lappend arrivals(registers_[get_name [lindex [get_property $pin clocks] 0]]) $arrival
    } else {
      lappend arrivals(gates) $arrival
    }
  }
  foreach kind [concat [lsort [array names arrivals registers_*]] memories partitions gates] {
    if {![info exists arrivals($kind)]} {
      continue
    }
    set sorted [lsort -real $arrivals($kind)]
    lappend lines [format "clock at %-14s %.1f to %.1f ps (%d pins)" $kind [lindex $sorted 0] \
      [lindex $sorted end] [llength $sorted]]
  }
  with_output_to_variable latency {
    report_clock_latency -corner slow -include_internal_latency -digits 1
  }
  set latency [lsearch -all -inline -not -regexp [split [string trim $latency] \n] {^\[|^$}]
  lappend lines "slow corner latency, partitions' own included:" {*}$latency
}

# Global route congestion
# Global route writes a report after each of its repairs, and the last holds
# the overflow that detailed routing starts from. They are taken in the order
# that global route writes them, because their dates can fall in one second.
set congestion ""
foreach name {congestion congestion_post_repair_design congestion_post_repair_timing \
    congestion_post_recover_power} {
  if {[file exists $::env(REPORTS_DIR)/$name.rpt]} {
    set congestion $::env(REPORTS_DIR)/$name.rpt
  }
}
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  if {$congestion ne ""} {
    set handle [open $congestion]
    set overflow [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    lappend lines "grt overflow gcells    $overflow ([file tail $congestion])"
  } else {
    lappend lines "grt overflow gcells    no report"
  }
}

# Router markers
set markers $::env(REPORTS_DIR)/5_route_drc.rpt
if {[string match 5_2* $stage] || [string match 6_* $stage]} {
  if {[file exists $markers]} {
    set handle [open $markers]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    lappend lines "drc markers            $count"
  } else {
    lappend lines "drc markers            no report"
  }
}

# Cell area, without fill, taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
lappend lines [format "cells                  %d" $cell_count]
lappend lines [format "cell area (um2)        %.1f" $cell_area]

set report [open $::env(STAGE_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
