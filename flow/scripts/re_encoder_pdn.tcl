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

# Partitions: their M6 pins take via stacks from the M9 straps above. The halo
# stops the spine's M5 and M6 straps 1 um short of them: ending at the edge, two
# straps broke M6 spacing to the partitions' own metal.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells re_match -halo {1 1 1 1}
# The core grid's M8 stops at every partition, so over them the M9 straps between
# two bump pads were fed only through the partitions' own thin M6 (3.5% drop on
# VDD and 4.8% on VSS at the bumps in run r19). M8 straps of their own cross them.
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 1
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# Staging memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
