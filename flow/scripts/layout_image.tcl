# Picture of a saved stage, with the supply straps hidden so the cells show

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set hide_supplies {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1600 {*}$hide_supplies $::env(IMAGE_FILE)

# At the top, the cells only show in a second picture of the spine column.
set block [ord::get_db_block]
set west [$block findInst u_match_west_inner]
set east [$block findInst u_match_east_inner]
if {$west ne "NULL" && $east ne "NULL"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {[[$west getBBox] xMax] / double($dbu) - 10}]
  set x1 [expr {[[$east getBBox] xMin] / double($dbu) + 10}]
  set y1 [expr {[$die yMax] / double($dbu)}]
  save_image -width 800 -area [list $x0 0 $x1 $y1] {*}$hide_supplies \
    [file rootname $::env(IMAGE_FILE)]_spine.png
}
