# Power grid of the partition

source $::env(FLOW_SCRIPTS)/memory_stripes.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M5 straps over the memories
# The memories are picked up from their M4 stripes by the M5 straps that cross
# them. A strap that covers only part of a stripe's end gets no via (at 16 and
# 28 bytes, 218 vias on VDD were left out so, run w1), so the straps are set
# off from the core edge by the first offset, in steps of the M5 track pitch
# from 0.6 um, at which every strap either lies wholly on a stripe of its net
# or clears it. Each set of straps starts with VSS, centred at the offset, and
# VDD follows one width and spacing later.
set m5_width 0.216
set m5_spacing 0.096
set m5_pitch 2.88
set stripes [memory_supply_stripes $block]
set core_x0 [[$block getCoreArea] xMin]

proc strap_offset_clear {offset} {
  upvar stripes stripes core_x0 core_x0 dbu dbu m5_width m5_width m5_spacing m5_spacing m5_pitch m5_pitch
  set half [expr {round($m5_width * $dbu / 2)}]
  set pitch [expr {round($m5_pitch * $dbu)}]
  set first(VSS) [expr {$core_x0 + round($offset * $dbu)}]
  set first(VDD) [expr {$first(VSS) + round(($m5_width + $m5_spacing) * $dbu)}]
  foreach stripe $stripes {
    lassign $stripe net x0 y0 x1 y1
    set k [expr {int(floor(($x0 - $half - $first($net)) / double($pitch)))}]
    for {set centre [expr {$first($net) + $k * $pitch}]} {$centre - $half < $x1} {incr centre $pitch} {
      set left [expr {$centre - $half}]
      set right [expr {$centre + $half}]
      if {$right > $x0 && !($left >= $x0 && $right <= $x1)} {
        return 0
      }
    }
  }
  return 1
}

set m5_offset {}
for {set step 0} {$step < round($m5_pitch / 0.048)} {incr step} {
  foreach candidate [list [expr {0.6 + $step * 0.048}] [expr {0.6 - $step * 0.048}]] {
    if {$m5_offset eq {} && $candidate >= 0 && $candidate < $m5_pitch && [strap_offset_clear $candidate]} {
      set m5_offset [format %.3f $candidate]
    }
  }
}
if {$m5_offset eq {}} {
  error "re_match_pdn: no M5 strap offset clears the ends of all [llength $stripes] memory supply stripes"
}
puts "re_match_pdn: M5 straps at offset $m5_offset um, clear of the ends of [llength $stripes] memory supply stripes"

# Standard cells
# Every M6 strap is a supply pin, so the top can feed the partition from above
# at any point. M2 doubles the M1 rails to land the vias to M5.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 pitch sets how far the M1 rails carry current to a via stack, and
# 2.88 um keeps the static drop inside the partition's 0.5% share.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories
# After pdngen, memory_landings.tcl joins the M4 pieces of these vias along each
# stripe. Alone, each piece is 216 nm long and breaks M4.W.3 wherever the
# memory's own layout is not drawn under it, as in the top's merge.
set memory_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [lsort -unique $memory_masters] -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
