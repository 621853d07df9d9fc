# Supply pieces of the top's grid in each channel, strip and the spine column

# As the floorplan's hook it checks the database in hand; alone it reads ODB_FILE.
# A column whose M6 or M7 pieces differ in number between VDD and VSS, or that
# lacks either net on M5, M6 or M7, stops the run.
set supply_block [ord::get_db_block]
if {$supply_block eq "NULL" || $supply_block eq ""} {
  read_db $::env(ODB_FILE)
  set supply_block [ord::get_db_block]
}
source $::env(FLOW_SCRIPTS)/partition_columns.tcl

set supply_units [$supply_block getDbUnitsPerMicron]
set supply_columns [partition_columns $supply_block re_match [expr {round(1.0 * $supply_units)}]]
set supply_layers {M5 M6 M7}

# Pieces and M6-to-M7 vias of each column, net and layer: count and length.
# A piece counts where it lies wholly inside the column, an M6 piece also where
# it runs on into the halos. The M6 rows below the partitions cross every
# column and count in none.
set supply_halo [expr {round(1.0 * $supply_units)}]
set supply_counts [dict create]
foreach net_name {VDD VSS} {
  set net [$supply_block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    error "channel_supplies: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        set layer V6
      } else {
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $supply_layers} {
          continue
        }
      }
      set x0 [$sbox xMin]
      set x1 [$sbox xMax]
      foreach column $supply_columns {
        lassign $column kind name cx0 cx1
        if {$layer eq "M6"} {
          set inside [expr {$x0 >= $cx0 - $supply_halo && $x1 <= $cx1 + $supply_halo}]
          set length [$sbox dx]
        } else {
          set inside [expr {$x0 >= $cx0 && $x1 <= $cx1}]
          set length [$sbox dy]
        }
        if {$inside} {
          dict incr supply_counts "$name $layer $net_name"
          dict incr supply_counts "$name $layer $net_name length" $length
        }
      }
    }
  }
}

proc supply_count {key} {
  upvar supply_counts supply_counts
  return [expr {[dict exists $supply_counts $key] ? [dict get $supply_counts $key] : 0}]
}

# Table and check
set lines [list [format "%-8s %-40s %7s  %-17s %-17s %-17s %-13s" kind column "width" \
  "M5 VDD/VSS" "M6 VDD/VSS" "M7 VDD/VSS" "V6 VDD/VSS"]]
set lines_um [list [format "%-8s %-40s  %-23s %-23s %-23s" kind column \
  "M5 um VDD/VSS" "M6 um VDD/VSS" "M7 um VDD/VSS"]]
set supply_faults {}
foreach column $supply_columns {
  lassign $column kind name cx0 cx1
  set cells {}
  set lengths {}
  foreach layer [concat $supply_layers V6] {
    set vdd [supply_count "$name $layer VDD"]
    set vss [supply_count "$name $layer VSS"]
    lappend cells [format "%6d / %-6d" $vdd $vss]
    if {$layer ne "V6"} {
      lappend lengths [format "%9.1f / %-9.1f" \
        [expr {[supply_count "$name $layer VDD length"] / double($supply_units)}] \
        [expr {[supply_count "$name $layer VSS length"] / double($supply_units)}]]
    }
    if {$layer in $supply_layers && ($vdd == 0 || $vss == 0)} {
      set missing [expr {$vdd + $vss == 0 ? "supply" : ($vdd == 0 ? "VDD" : "VSS")}]
      lappend supply_faults "$kind $name has no $missing piece on $layer"
    }
    if {$layer in {M6 M7} && $vdd != $vss} {
      lappend supply_faults "$kind $name has $vdd VDD and $vss VSS pieces on $layer"
    }
  }
  set label [format "%-8s %-40s %7.3f " $kind $name [expr {($cx1 - $cx0) / double($supply_units)}]]
  lappend lines "$label [join $cells {   }]"
  lappend lines_um [format "%-8s %-40s  %s" $kind $name [join $lengths {   }]]
}
set lines [concat $lines [list ""] $lines_um]
lappend lines ""
lappend lines "channel_supplies: [llength $supply_columns] columns, [llength $supply_faults] faults"
foreach fault $supply_faults {
  lappend lines "channel_supplies: $fault"
}

set text [join $lines "\n"]
set report_file ""
if {[info exists ::env(SUPPLIES_REPORT)]} {
  set report_file $::env(SUPPLIES_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set report_file $::env(REPORTS_DIR)/2_4_channel_supplies.txt
}
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle $text
  close $handle
}
puts $text
if {[llength $supply_faults] > 0} {
  error "channel_supplies: [llength $supply_faults] faults in the top's grid between the partitions"
}
