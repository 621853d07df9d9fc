# Routing blockages over the partitions, before global route

# Only M7 may cross a partition. Its abstract already blocks the layers it uses,
# and these cover the rest of M1 to M6 over its outline. They stop 1 um inside the
# edge: reaching over the pins, they left 4,800 shorts where the router's vias to
# the edge pins met them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set inset [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "re_match"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
  puts "re_encoder_blockages: M1 to M6 blocked over [$inst getName]"
}
