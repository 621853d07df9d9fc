# Power of one routed level from the sign-off run's pin activities

# Inputs
foreach name {POWER_TOP POWER_LIBERTY POWER_NETLIST POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "power: $name is not set"
    exit 2
  }
}
set top $::env(POWER_TOP)
set corner $::env(POWER_CORNER)
set min_applied [expr {[info exists ::env(POWER_MIN_APPLIED)] ? $::env(POWER_MIN_APPLIED) : 95.0}]
set macro_adders [expr {[info exists ::env(POWER_MACRO_MW)] ? $::env(POWER_MACRO_MW) : {}}]

set missing {}
foreach file [concat $::env(POWER_LIBERTY) [list $::env(POWER_NETLIST) $::env(POWER_SPEF) \
    $::env(POWER_SDC) $::env(POWER_ACTIVITY)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts stderr "power: [llength $missing] input files are missing or empty:"
  foreach file $missing {
    puts stderr "  $file"
  }
  exit 2
}

# Design
foreach file $::env(POWER_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(POWER_NETLIST)
link_design $top
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Activities
# The file names each pin by its full name with the hierarchy divider written as
# a dot and escapes dropped. Instance names of the netlist hold dots of their
# own, so the names cannot be split back. Every pin and port of the design is
# keyed the same way instead.
proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

set objects [dict create]
foreach pin [get_pins -hierarchical *] {
  dict set objects [activity_key $pin] [list pin $pin]
}
foreach port [get_ports *] {
  dict set objects [activity_key $port] [list [get_property $port direction] $port]
}

set per_time_unit [sta::time_ui_sta 1.0]
set activity_line {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$}
set lines 0
set applied 0
set unknown {}
set outputs {}
set unread {}
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp $activity_line $line -> name density duty]} {
    lappend unread $line
    continue
  }
  incr lines
  # The name stands in double quotes, so its brackets come escaped.
  set name [subst -nocommands -novariables $name]
  if {![string is double -strict $density] || ![string is double -strict $duty]} {
    lappend unread $line
    continue
  }
  if {![dict exists $objects $name]} {
    lappend unknown $name
    continue
  }
  lassign [dict get $objects $name] kind object
  set density [expr {$density * $per_time_unit}]
  switch -- $kind {
    pin {
      set_power_activity -pins $object -density $density -duty $duty
    }
    input {
      set_power_activity -input_ports $object -density $density -duty $duty
    }
    default {
      # An output port takes the activity of the pin that drives it.
      lappend outputs $name
      continue
    }
  }
  incr applied
}
close $stream

proc first_few {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

set share [expr {$lines == 0 ? 0.0 : 100.0 * $applied / $lines}]
puts [format "activity: %d of %d lines applied (%.2f%%)" $applied $lines $share]
if {[llength $outputs]} {
  puts "activity: [llength $outputs] output ports left to their drivers: [first_few $outputs]"
}
if {[llength $unknown]} {
  puts "activity: [llength $unknown] names not in the design: [first_few $unknown]"
}
if {[llength $unread]} {
  puts "activity: [llength $unread] lines not read as activities, first: [lindex $unread 0]"
}

# Power
with_output_to_variable report {report_power -digits 4}
puts $report
set total_w ""
foreach line [split $report \n] {
  if {[regexp {^\s*Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value] && [string is double -strict $value]} {
    set total_w $value
  }
}
if {$total_w eq ""} {
  puts stderr "power: no total in the power report"
  exit 1
}
set total_mw [expr {$total_w * 1000.0}]

# Memory power beyond Liberty, as the sign-off configuration carries it
set added_mw 0.0
foreach {master milliwatts} $macro_adders {
  set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master" *]]
  set added_mw [expr {$added_mw + $count * $milliwatts}]
  puts [format "added: %d x %s at %.3f mW" $count $master $milliwatts]
}

puts [format "power %s %s: %.2f mW from Liberty, %.2f mW added, %.2f mW in all" \
  $top $corner $total_mw $added_mw [expr {$total_mw + $added_mw}]]

if {$share < $min_applied} {
  puts stderr [format "power: only %.2f%% of the activity lines were applied (at least %s)" $share $min_applied]
  exit 1
}
