# Loading common to the flat checks of both levels

# Kit libraries of one process corner (SS, FF), all three Vts
proc kit_libraries {corner} {
  set files {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      set pattern $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*
      set found [lsort [glob -nocomplain $pattern]]
      if {[llength $found] == 0} {
        error "no library matches $pattern"
      }
      # Where the kit has two dates of a view, the flow names the older one.
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# The memories' views are typical only and in ns, so they are read after the kit's.
proc memory_libraries {} {
  set files {}
  foreach name $::env(MEMORIES) {
    lappend files $::env(PLATFORM_DIR)/lib/NLDM/$name.lib
  }
  return $files
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    error "$what is missing: '$path'"
  }
}

# Both netlists, linked with the partition instances as their own netlist
proc read_flat_netlists {} {
  require_file $::env(TOP_NETLIST) "top netlist"
  require_file $::env(PARTITION_NETLIST) "partition netlist"
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(PARTITION_NETLIST)
  link_design re_encoder

  set found [get_cells -quiet -filter "ref_name == re_match" *]
  set names [lsort [lmap cell $found {get_full_name $cell}]]
  set expected [lsort $::env(PARTITIONS)]
  if {$names ne $expected} {
    error "the top links re_match as {$names}, expected {$expected}"
  }
}

# Levels read with the placement's estimate in place of extracted parasitics
set ::estimated_levels {}

# Reads a level's extracted SPEF, or its estimate from placement where none is
# given, and returns a line for the summary.
proc read_level_parasitics {level extracted estimated instances} {
  if {$extracted ne "" && [file isfile $extracted]} {
    set source "extracted ($extracted)"
    set file $extracted
  } elseif {$estimated ne "" && [file isfile $estimated]} {
    set source "ESTIMATED from placement, no extracted SPEF ($estimated)"
    set file $estimated
    lappend ::estimated_levels $level
  } else {
    error "$level has neither an extracted nor an estimated SPEF"
  }
  if {$instances eq ""} {
    read_spef $file
  } else {
    foreach instance $instances {
      read_spef -path $instance $file
    }
  }
  return "$level parasitics: $source"
}

proc read_flat_parasitics {} {
  set lines {}
  lappend lines [read_level_parasitics re_encoder $::env(TOP_SPEF) $::env(TOP_SPEF_ESTIMATE) {}]
  lappend lines [read_level_parasitics re_match $::env(PARTITION_SPEF) $::env(PARTITION_SPEF_ESTIMATE) \
    $::env(PARTITIONS)]
  return $lines
}

# The constraints call remove_from_collection, which OpenROAD lacks, so it is mapped
# onto delete_from_list for these sessions.
proc read_mode_constraints {mode} {
  if {[info commands remove_from_collection] eq ""} {
    proc ::remove_from_collection {objects removed} {
      return [delete_from_list $objects $removed]
    }
  }
  set sdc $::env(CONSTRAINTS_DIR)/re_encoder_$mode.sdc
  require_file $sdc "constraints of mode $mode"
  read_sdc -mode $mode $sdc
}

# Whether the run may read estimated parasitics or ideal clocks: FLAT_ALLOW_ESTIMATES
# is 1 for a look at a layout before routing, and 0 or unset for sign-off.
proc estimates_allowed {} {
  if {![info exists ::env(FLAT_ALLOW_ESTIMATES)] || $::env(FLAT_ALLOW_ESTIMATES) eq ""} {
    return 0
  }
  if {$::env(FLAT_ALLOW_ESTIMATES) ni {0 1}} {
    error "FLAT_ALLOW_ESTIMATES is '$::env(FLAT_ALLOW_ESTIMATES)', expected 0 or 1"
  }
  return $::env(FLAT_ALLOW_ESTIMATES)
}

proc clock_tree_note {} {
  if {$::env(CLOCK_TREE) eq "1"} {
    return "clocks: propagated through the built trees"
  }
  return "clocks: IDEAL, at least one level has no clock tree yet ($::env(TOP_STAGE), $::env(PARTITION_STAGE))"
}
