# Power grid of the top

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine column and channels
# The spine has the partition's grid. M8 and M9 cover the whole die and reach M6
# by via stacks alone, so M7 stays free for signals. The M9 straps are the supply
# pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
# M9 at about half the pitch of M8: with 10 um, the 5.4 um channels between the
# partitions and the row strips at the die's east and west edges could fall
# between two straps of a net, and pdngen then fed their M6 with narrow M9
# pieces whose ends broke M9 spacing (M9.S.5 in run r13). A 5.2 um pitch, the
# least that a pair of straps allows, leaves 3.6 um between straps of one net,
# less than any channel or strip is wide.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these layers break the deck's cut spacing. A
# stack as wide as the M9 strap leaves a 1.3 um pad on M7, against the deck's
# 0.64 um limit on M7's horizontal width (817 markers in run r6), so each stack
# is one cut column wide, which leaves a 0.29 um pad.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each M6 supply strap of a placement takes a via stack from every M9 strap of
# its net that crosses it. pdngen leaves out a stack whose M8 pad would lie under
# an M8 strap or within about 1 um of one, which with straps at a 10 um pitch
# left 28 of the 41 straps of each net bare. So the M8 straps here lie only in
# the wide gaps between the partition's pairs of M6 straps, 1.05 um clear of
# both (M8 over 1 um wide needs 1 um of spacing), and take the two nets in turn.
# They are placed from the partition's pins, so they follow its outline and
# orientation, and partition_landings.tcl stops the floorplan if a strap is
# still bare. The halo stops the spine's M5 and M6 straps 1 um short of the
# partition, since two straps that ended at its edge broke M6 spacing to the
# partition's own metal.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m8_clearance [expr {round(1.05 * $units)}]
set m8_widest [expr {round(1.6 * $units)}]
set m8_narrowest [expr {round(1.0 * $units)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "re_match"} {
    continue
  }
  set name [$inst getName]
  set inst_box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]

  # M6 supply straps of the placement as y ranges, the abstract's pieces merged
  set straps {}
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        if {$flipped} {
          set low [expr {[$inst_box yMax] - [$shape yMax]}]
        } else {
          set low [expr {[$inst_box yMin] + [$shape yMin]}]
        }
        lappend straps [list $low [expr {$low + [$shape dy]}]]
      }
    }
  }
  set straps [lsort -integer -index 0 [lsort -unique $straps]]
  if {[llength $straps] < 2} {
    error "re_encoder_pdn: re_match has fewer than two M6 supply straps"
  }

  define_pdn_grid -name partition_$name -voltage_domains CORE -macro -instances "^${name}\$" \
    -halo {1 1 1 1}
  set nets {VDD VSS}
  set placed 0
  foreach strap [lrange $straps 0 end-1] next [lrange $straps 1 end] {
    set gap [expr {[lindex $next 0] - [lindex $strap 1]}]
    set width [expr {min($m8_widest, $gap - 2 * $m8_clearance)}]
    if {$width < $m8_narrowest} {
      continue
    }
    set centre [expr {([lindex $strap 1] + [lindex $next 0]) / 2.0}]
    add_pdn_stripe -grid partition_$name -layer M8 -nets [lindex $nets [expr {$placed % 2}]] \
      -number_of_straps 1 -width [expr {double($width) / $units}] \
      -pitch [expr {double([$inst_box dy]) / $units}] \
      -offset [expr {($centre - [$inst_box yMin]) / $units}]
    incr placed
  }
  puts "re_encoder_pdn: $placed M8 straps over $name"
  add_pdn_connect -grid partition_$name -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 1
  add_pdn_connect -grid partition_$name -layers {M8 M9} -cut_pitch 0.114
}

# Staging memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
