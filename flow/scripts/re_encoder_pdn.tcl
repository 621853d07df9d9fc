# Power grid of the top

source $::env(FLOW_SCRIPTS)/partition_columns.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(1.0 * $units)}]

proc microns {value} {
  upvar units units
  return [expr {double($value) / $units}]
}

# Partition placements and their M6 supply straps as {y0 y1 net}
set placements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "re_match"} {
    continue
  }
  set box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        if {$flipped} {
          set low [expr {[$box yMax] - [$shape yMax]}]
        } else {
          set low [expr {[$box yMin] + [$shape yMin]}]
        }
        lappend straps [list $low [expr {$low + [$shape dy]}] $net_name]
      }
    }
  }
  set straps [lsort -integer -index 0 [lsort -unique $straps]]
  if {[llength $straps] < 4} {
    error "re_encoder_pdn: [$inst getName] has fewer than two M6 supply straps a net"
  }
  lappend placements [list [$inst getName] [$box xMin] [$box xMax] $straps]
}
set placements [lsort -integer -index 1 $placements]

# The rows below run across the whole die, so every placement must have its
# straps at the same heights.
set straps [lindex $placements 0 3]
foreach placement $placements {
  if {[lindex $placement 3] ne $straps} {
    error "re_encoder_pdn: [lindex $placement 0] has its M6 straps at other heights than [lindex $placements 0 0]"
  }
}

# M6 rows in step with the partitions' straps
# The rows take the partitions' pitch, width, spacing and net order, so every
# M6 piece in a channel ends level with a partition strap of its own net. They
# stop at the partitions' last pair: a pair above it ran into the halo and over
# the partition's top edge.
lassign [lindex $straps 0] first_y0 first_y1 first_net
lassign [lindex $straps 1] second_y0 second_y1
set m6_pitch [expr {[lindex $straps 2 0] - $first_y0}]
set m6_width [expr {$first_y1 - $first_y0}]
set m6_spacing [expr {$second_y0 - $first_y1}]
set m6_first [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
set pair_height [expr {$second_y1 - $first_y0}]
set m6_start [expr {$first_y0 - (($first_y0 - [$core yMin]) / $m6_pitch) * $m6_pitch}]
set m6_pairs [expr {([lindex $straps end 0] - $m6_start) / $m6_pitch + 1}]

# M8 rows between the pairs
# One M8 strap in the middle of each gap between two M6 pairs, the nets in
# turn. The rows run over the partitions and through every channel, strip and
# the spine column, so each column reaches the M9 straps of both nets wherever
# they lie. With an odd number of gaps the top one is left empty, so both nets
# get as many rows.
set m8_width [expr {round(1.6 * $units)}]
set m8_rows {}
set centre [expr {$m6_start + ($pair_height + $m6_pitch) / 2}]
while {$centre + $m8_width / 2 <= [$core yMax]} {
  lappend m8_rows [list $centre [expr {[llength $m8_rows] % 2 ? "VSS" : "VDD"}]]
  incr centre $m6_pitch
}
if {[llength $m8_rows] % 2} {
  set m8_rows [lrange $m8_rows 0 end-1]
}

# M7 straps
# A VDD and a VSS strap side by side make a pair. Each channel and strip gets
# one pair, the spine column one every 10.4 um, and each partition one every
# 5.2 um. The pairs are spread evenly over the free width of each column and
# over each placement's outline, whatever their size.
set m7_width [expr {round(0.544 * $units)}]
set m7_gap [expr {round(0.576 * $units)}]

proc m7_pairs {name x0 x1 pitch} {
  upvar m7_width m7_width m7_gap m7_gap
  set width [expr {$x1 - $x0}]
  if {$width < 2 * $m7_width + 3 * $m7_gap} {
    error "re_encoder_pdn: $name is too narrow for an M7 pair"
  }
  set pairs [expr {max(1, $width / $pitch)}]
  set offset [expr {($m7_width + $m7_gap) / 2}]
  set centres {}
  for {set i 0} {$i < $pairs} {incr i} {
    set centre [expr {$x0 + ($width * (2 * $i + 1)) / (2 * $pairs)}]
    lappend centres [list VDD [expr {$centre - $offset}]] [list VSS [expr {$centre + $offset}]]
  }
  return $centres
}

set m7_straps {}
foreach column [partition_columns $block re_match $halo] {
  lassign $column kind name x0 x1
  set pitch [expr {$kind eq "spine" ? round(10.4 * $units) : $x1 - $x0}]
  lappend m7_straps {*}[m7_pairs "$kind $name" $x0 $x1 $pitch]
}
foreach placement $placements {
  lassign $placement name x0 x1
  lappend m7_straps {*}[m7_pairs $name $x0 $x1 [expr {round(5.2 * $units)}]]
}

# Core grid
# M9 at 5.2 um, the least pitch that a pair of straps allows, leaves 3.6 um
# between straps of one net. At 10 um, the 5.4 um channels and strips could
# fall between two straps of a net, and pdngen then fed their M6 with narrow M9
# pieces whose ends broke M9 spacing (M9.S.5 in run r13). The M9 straps are the
# supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width [microns $m6_width] -spacing [microns $m6_spacing] \
  -pitch [microns $m6_pitch] -offset [microns [expr {$m6_start + $m6_width / 2 - [$core yMin]}]] \
  -starts_with $m6_first -number_of_straps $m6_pairs
foreach strap $m7_straps {
  lassign $strap net centre
  add_pdn_stripe -grid core -layer M7 -nets $net -width [microns $m7_width] -number_of_straps 1 \
    -pitch [microns [$core dx]] -offset [microns [expr {$centre - [$core xMin]}]]
}
foreach row $m8_rows {
  lassign $row centre net
  add_pdn_stripe -grid core -layer M8 -nets $net -width [microns $m8_width] -number_of_straps 1 \
    -pitch [microns [$core dy]] -offset [microns [expr {$centre - [$core yMin]}]]
}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's rules, and these cut
# pitches pass it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# The M7 straps over each placement land on its M6 straps of the same net, and
# partition_landings.tcl stops the floorplan if a strap is still bare. Joined
# only from M7, the partition grid leaves M8 and the rows above to the core
# grid, so the M8 rows run on unbroken over the partitions. Its halo stops the
# M5 and M6 straps of the channels 1 um short of the partition, since two that
# ended at its edge broke M6 spacing to the partition's own metal.
foreach placement $placements {
  set name [lindex $placement 0]
  define_pdn_grid -name partition_$name -voltage_domains CORE -macro -instances "^${name}\$" \
    -halo {1 1 1 1}
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
}
puts "re_encoder_pdn: [llength $m8_rows] M8 rows, $m6_pairs M6 pairs, [llength $m7_straps] M7 straps"

# Staging memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
