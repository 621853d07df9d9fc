# Flat timing of re_encoder with every re_match placement read as its own netlist
#
# Fails (exit 1) when a figure is missing, when the worst setup or hold slack of any
# mode and corner, over the whole design or through a partition's ports, is below
# zero, or when a level is read with estimated parasitics or ideal clocks, unless
# FLAT_ALLOW_ESTIMATES is 1.

source [file join [file dirname [info script]] flat_design.tcl]
# An unknown value stops the run here, before the libraries are read.
estimates_allowed

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary_file $report_dir/flat_timing.txt
set paths_file $report_dir/flat_timing_paths.txt

# Libraries
set slow [kit_libraries SS]
set fast [kit_libraries FF]
set memories [memory_libraries]
foreach file [concat $slow $fast $memories] {
  read_liberty $file
}

read_flat_netlists

# Scenes
# One scene per mode and corner. The memories have a single typical view, which
# both corners share under their 10% derate.
set modes {func shift}
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty [concat $slow $memories]
  define_scene ${mode}_fast -mode $mode -liberty [concat $fast $memories]
}

set notes [read_flat_parasitics]
lappend notes [clock_tree_note]

if {$::env(CLOCK_TREE) eq "1"} {
  set ::clock_tree_built 1
}
foreach mode $modes {
  read_mode_constraints $mode
  if {$::env(CLOCK_TREE) eq "1"} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Figures
# Each figure is the worst path of a search. A search that finds no path leaves
# the figure missing, and a worst path with negative slack is a failure: either
# fails the run.
set missing {}
set negative {}
set paths [open $paths_file w]

proc worst_path {label args} {
  global missing paths
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    lappend missing $label
    return {}
  }
  puts $paths "==== $label"
  with_output_to_variable text [list report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1]
  puts $paths $text
  return [lindex $ends 0]
}

proc path_text {end} {
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  return "$from -> $to"
}

proc slack_text {end} {
  if {$end eq ""} {
    return MISSING
  }
  return [format %.1f [get_property $end slack]]
}

# Notes a worst path whose slack is below zero
proc check_slack {label end} {
  global negative
  if {$end ne "" && [get_property $end slack] < 0} {
    lappend negative "$label [slack_text $end] ps ([path_text $end])"
  }
}

# Total and count of the failing endpoints, one path each
proc failing_endpoints {scene delay} {
  set total 0.0
  set count 0
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set total [expr {$total + [get_property $end slack]}]
    incr count
  }
  return [list $total $count]
}

# Whole design: setup at SS, hold at SS and FF, in each mode
set corner_names {slow SS fast FF}
set checks {
  setup max slow
  hold min slow
  hold min fast
}
set design_rows {}
foreach mode $modes {
  foreach {check delay corner} $checks {
    set scene ${mode}_$corner
    set end [worst_path "$mode $check $corner" -scenes $scene -path_delay $delay]
    check_slack "$mode $check [dict get $corner_names $corner]" $end
    lassign [failing_endpoints $scene $delay] total count
    set where [expr {$end eq "" ? "" : [path_text $end]}]
    lappend design_rows [format "%-6s %-6s %-5s %10s %12.1f %8d   %s" \
      $mode $check [dict get $corner_names $corner] [slack_text $end] $total $count $where]
  }
}

# Paths in and out of each partition, whichever level they start or end in
set interface_rows {}
set worst_hold {}
set worst_hold_label ""
foreach instance $::env(PARTITIONS) {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  foreach {direction pins} [list in $inputs out $outputs] {
    set row [format "%-20s %-5s" $instance $direction]
    foreach mode $modes {
      foreach {check delay corner} $checks {
        set label "$instance $direction $mode $check $corner"
        set end [worst_path $label -scenes ${mode}_$corner -path_delay $delay -through $pins]
        check_slack "$instance $direction $mode $check [dict get $corner_names $corner]" $end
        append row [format " %16s" [slack_text $end]]
        if {$check eq "hold" && $end ne ""} {
          if {$worst_hold eq "" || [get_property $end slack] < [get_property $worst_hold slack]} {
            set worst_hold $end
            set worst_hold_label "$mode [dict get $corner_names $corner], [path_text $end]"
          }
        }
      }
    }
    lappend interface_rows $row
  }
}
close $paths

# Summary
set out [open $summary_file w]
puts $out "Flat timing of re_encoder with [llength $::env(PARTITIONS)] re_match placements (slack in ps)"
foreach note $notes {
  puts $out $note
}
puts $out ""
puts $out [format "%-6s %-6s %-5s %10s %12s %8s   %s" mode check corner WNS TNS failing "worst path"]
foreach row $design_rows {
  puts $out $row
}
puts $out ""
puts $out "Worst paths through each partition's ports"
set header [format "%-20s %-5s" partition ports]
foreach mode $modes {
  foreach {check delay corner} $checks {
    append header [format " %16s" "$mode $check [dict get $corner_names $corner]"]
  }
}
puts $out $header
foreach row $interface_rows {
  puts $out $row
}
puts $out ""
if {$worst_hold ne ""} {
  puts $out "Worst hold between levels: [slack_text $worst_hold] ps ($worst_hold_label)"
}
if {[llength $missing] > 0} {
  puts $out "MISSING figures: [join $missing {; }]"
}

# Verdict: no figure missing, no negative worst slack, and for sign-off both
# levels with extracted parasitics and propagated clocks
set estimates {}
foreach level $::estimated_levels {
  lappend estimates "$level read with estimated parasitics"
}
if {$::env(CLOCK_TREE) ne "1"} {
  lappend estimates "clocks ideal"
}
set failures {}
foreach item $negative {
  lappend failures "NEGATIVE slack: $item"
}
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] figures missing"
}
if {[llength $estimates] > 0 && ![estimates_allowed]} {
  lappend failures "not sign-off inputs: [join $estimates {, }]"
}
puts $out ""
if {[llength $failures] > 0} {
  puts $out "Verdict: FAIL"
  foreach item $failures {
    puts $out "  $item"
  }
} elseif {[llength $estimates] > 0} {
  puts $out "Verdict: PASS ON ESTIMATES, not a sign-off figure ([join $estimates {, }])"
} else {
  puts $out "Verdict: PASS (no negative worst slack; extracted parasitics and propagated clocks at both levels)"
}
close $out

set text [open $summary_file]
puts [read $text]
close $text

# Hold slack at every endpoint at the fast corner, one line an endpoint and mode,
# when FLAT_ENDPOINTS names a file (make margin-gaps). It comes last, since a new
# search makes the path objects above stale.
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
  set endpoints [open $::env(FLAT_ENDPOINTS) w]
  puts $endpoints "mode\tendpoint\tslack_ps"
  foreach mode $modes {
    foreach end [find_timing_paths -scenes ${mode}_fast -path_delay min -group_path_count 10000000 \
        -endpoint_path_count 1] {
      puts $endpoints "$mode\t[get_full_name [get_property $end endpoint]]\t[format %.2f [get_property $end slack]]"
    }
  }
  close $endpoints
}

if {[llength $failures] > 0} {
  puts "flat timing: FAIL, see the verdict in $summary_file"
  exit 1
}
