# Power grid of the partition

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# Every M6 strap is a supply pin, so the top can feed the partition from above
# at any point. M2 doubles the M1 rails to land the vias to M5.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 pitch sets how far the M1 rails carry current to a via stack, and
# 2.88 um keeps the static drop inside the partition's 0.5% share.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 2.88 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories, picked up from their M4 stripes by the M5 straps that cross them.
# After pdngen, memory_landings.tcl joins the M4 pieces of these vias along each
# stripe. Alone, each piece is 216 nm long and breaks M4.W.3 wherever the
# memory's own layout is not drawn under it, as in the top's merge.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [lsort -unique $memory_masters] -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
