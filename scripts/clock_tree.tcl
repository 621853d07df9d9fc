# Clock insertion and skew at SS over both levels and every partition placement

source [file join [file dirname [info script]] flat_design.tcl]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary_file $report_dir/clock_tree.txt
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

proc finish {lines failed} {
  global summary_file
  set out [open $summary_file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit $failed
}

if {$::env(CLOCK_TREE) ne "1"} {
  finish [list "clock tree: FAIL, no insertion to measure" [clock_tree_note]] 1
}

foreach file [concat [kit_libraries SS] [memory_libraries]] {
  read_liberty $file
}
read_flat_netlists
set notes [read_flat_parasitics]

set ::clock_tree_built 1
read_mode_constraints func
set_mode func
set_propagated_clock [all_clocks]

# The limits are on the tree's own delay at SS, so the OCV derates of the
# constraints are taken off.
unset_timing_derate

# Sinks by placement
# Every flop and memory clock pin that a clock reaches, grouped by the partition
# placement it lies in. The rest belongs to the spine and the top.
proc placement_of {pin} {
  set name [get_full_name $pin]
  foreach instance $::env(PARTITIONS) {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

set failures {}
set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    lappend failures "$clock_name reaches no flop or memory"
    continue
  }

  set latest {}
  set earliest {}
  set unclocked 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unclocked
      continue
    }
    set group [placement_of $pin]
    if {![dict exists $latest $group] || $arrival > [lindex [dict get $latest $group] 0]} {
      dict set latest $group [list $arrival [get_full_name $pin]]
    }
    if {![dict exists $earliest $group] || $arrival < [lindex [dict get $earliest $group] 0]} {
      dict set earliest $group [list $arrival [get_full_name $pin]]
    }
  }
  if {$unclocked > 0} {
    lappend failures "$clock_name: $unclocked sinks have no clock arrival"
  }
  if {[dict size $latest] == 0} {
    continue
  }

  set overall_max {}
  set overall_min {}
  foreach group [lsort [dict keys $latest]] {
    lassign [dict get $latest $group] max max_pin
    lassign [dict get $earliest $group] min min_pin
    lappend rows [format "%-6s %-20s %9.1f %9.1f %9.1f   %s" $clock_name $group $min $max [expr {$max - $min}] $max_pin]
    if {$overall_max eq "" || $max > [lindex $overall_max 0]} {
      set overall_max [list $max $max_pin]
    }
    if {$overall_min eq "" || $min < [lindex $overall_min 0]} {
      set overall_min [list $min $min_pin]
    }
  }
  set insertion [lindex $overall_max 0]
  set skew [expr {$insertion - [lindex $overall_min 0]}]
  lappend rows [format "%-6s %-20s %9.1f %9.1f %9.1f   %d sinks" $clock_name all \
    [lindex $overall_min 0] $insertion $skew [llength $sinks]]
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps at %s, limit %s ps" $clock_name $insertion \
      [lindex $overall_max 1] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps from %s to %s, limit %s ps" $clock_name $skew \
      [lindex $overall_min 1] [lindex $overall_max 1] $skew_limit]
  }
}
if {[llength $rows] == 0} {
  lappend failures "no clock sink found"
}

# Summary
set lines [list "Clock insertion at SS without OCV derates, in ps (limits: insertion $insertion_limit, skew $skew_limit)"]
lappend lines {*}$notes ""
lappend lines [format "%-6s %-20s %9s %9s %9s   %s" clock placement earliest latest spread "latest sink"]
lappend lines {*}$rows ""
if {[llength $failures] == 0} {
  lappend lines "clock tree: PASS"
} else {
  foreach failure $failures {
    lappend lines "clock tree: FAIL, $failure"
  }
}
finish $lines [expr {[llength $failures] > 0}]
