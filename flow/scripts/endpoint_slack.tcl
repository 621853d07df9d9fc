# Hold and setup slack at every endpoint of a saved stage, as the flow's repair
# sees it: the flow's constraints (scan left free), both corners loaded, and the
# parasitics of the stage (placement or global-route estimate, or extraction).
#
# Run by the flow's 'run' target with STAGE_NAME, ENDPOINT_PARASITICS
# (placement, global_route or extracted) and ENDPOINT_REPORT (a TSV file).

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE_NAME)
set constraints $stage.sdc
if {![file exists $::env(RESULTS_DIR)/$constraints]} {
  set constraints 5_1_grt.sdc
}
load_design $stage.odb $constraints
set_propagated_clock [all_clocks]

switch $::env(ENDPOINT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  extracted {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join [file dirname $::env(ENDPOINT_REPORT)] [file rootname [file tail $::env(ENDPOINT_REPORT)]].spef]
    write_spef $spef
    read_spef $spef
  }
  signoff {
    # the sign-off's own parasitics of the same layout, one file a corner
    read_spef -corner slow $::env(ENDPOINT_SPEF_SLOW)
    read_spef -corner fast $::env(ENDPOINT_SPEF_FAST)
  }
  default { error "endpoint_slack: unknown parasitics $::env(ENDPOINT_PARASITICS)" }
}

set out [open $::env(ENDPOINT_REPORT) w]
puts $out "delay\tcorner\tendpoint\tslack_ps"
foreach {delay corner} {min fast max slow} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
                  -endpoint_path_count 1] {
    puts $out "$delay\t$corner\t[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
    incr count
  }
  if {$count == 0} {
    error "endpoint_slack: no $delay paths at $corner"
  }
}
close $out

# Slew at every pin that has one over a fifth of its limit, against that limit
if {[info exists ::env(SLEW_REPORT)]} {
  set out [open $::env(SLEW_REPORT) w]
  puts $out "pin\tslew_ps"
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 64} {
      puts $out "[get_full_name $pin]\t[format %.1f $slew]"
    }
  }
  close $out
}

# Capacitance of every net over 5 fF (its wire and pins)
if {[info exists ::env(CAP_REPORT)]} {
  set out [open $::env(CAP_REPORT) w]
  puts $out "net\tcap_ff"
  foreach net [get_nets -hierarchical *] {
    set cap [get_property $net capacitance]
    if {$cap ne "" && $cap > 5} {
      puts $out "[get_full_name $net]\t[format %.2f $cap]"
    }
  }
  close $out
}
