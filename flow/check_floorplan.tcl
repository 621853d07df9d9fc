# Floorplan and scan targets of a saved layout (DEF) and the flow's settings

set level $::env(CHECK_LEVEL)
set stage [file rootname [file tail $::env(DEF_FILE)]]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok:   $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Settings of the level's flow config, as make would read them (export NAME = value)
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from the flow config"
    return ""
  }
  return [dict get $settings $name]
}

# Liberty tells buffers and inverters by their function, wherever a chain
# passes through one
if {![info exists ::env(LIB_FILES)] || [llength $::env(LIB_FILES)] == 0} {
  puts "FAIL: no Liberty files (LIB_FILES) to tell buffers and inverters by"
  puts "check_floorplan: $level $stage FAILED (no Liberty)"
  exit 1
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# Targets of the plan
set halo 1.0
if {$level eq "re_match"} {
  set top_layer M6
  set supply_layer M6
  set utilization_target [setting OUTLINE_UTILIZATION]
  set chain_ports {clk {0 7}}
} else {
  set top_layer M7
  set supply_layer M9
  set utilization_target [setting SPINE_UTILIZATION]
  set chain_ports {clk {32 39} pclk {40 40}}
}

# Routing layers
set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
if {$max_layer ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $max_layer, the plan gives $top_layer"
} else {
  pass "signal routing ends at $max_layer"
}
if {$min_layer ni {M1 M2}} {
  fail "MIN_ROUTING_LAYER is $min_layer, routing must reach down to the cells (M1 or M2)"
} else {
  pass "signal routing starts at $min_layer"
}

# Supply pins
set supply_pin_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no $name pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pin_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
if {$supply_pin_layers ne [list $supply_layer]} {
  fail "supply pins are on {$supply_pin_layers}, the plan gives $supply_layer"
} else {
  pass "supply pins on $supply_layer"
}

# Instances
set macros {}
set cells {}
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Halos: no cell and no other macro within 1 um of a memory
set memories {}
foreach inst $macros {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
set halo_misses 0
foreach memory $memories {
  set keepout [grow [box_um [$memory getBBox]] $halo]
  foreach other $macros {
    if {$other ne $memory && [overlaps $keepout [box_um [$other getBBox]]]} {
      fail "[$other getName] lies in the halo of [$memory getName]"
      incr halo_misses
    }
  }
  foreach cell $cells {
    if {[overlaps $keepout [box_um [$cell getBBox]]]} {
      incr halo_misses
      if {$halo_misses <= 10} {
        fail "[$cell getName] lies in the halo of [$memory getName]"
      }
    }
  }
}
if {$halo_misses == 0} {
  pass "[llength $memories] memories keep 1 um halos clear"
}

# Pins of a memory face logic: the strip beside its pin edge holds cells and no macro.
# The kit's memories have their pins on the west edge in R0, on the east edge when mirrored.
# A hard placement blockage against the halo (a pin lane) moves the strip past it.
proc pin_strip {inst} {
  global block
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set east [expr {[$inst getOrient] in {MY R180}}]
  set edge [expr {$east ? $x1 + 1.0 : $x0 - 1.0}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {$by0 >= $y1 || $by1 <= $y0} {
      continue
    }
    if {$east && abs($bx0 - $edge) < 0.01} {
      set edge $bx1
    } elseif {!$east && abs($bx1 - $edge) < 0.01} {
      set edge $bx0
    }
  }
  if {$east} {
    return [list $edge $y0 [expr {$edge + 2.0}] $y1]
  }
  return [list [expr {$edge - 2.0}] $y0 $edge $y1]
}

foreach memory $memories {
  set strip [pin_strip $memory]
  set blocked 0
  foreach other $macros {
    if {$other ne $memory && [overlaps $strip [box_um [$other getBBox]]]} {
      set blocked 1
    }
  }
  set facing 0
  foreach cell $cells {
    if {[overlaps $strip [box_um [$cell getBBox]]]} {
      incr facing
    }
  }
  if {$blocked || ![overlaps $strip $core]} {
    fail "pins of [$memory getName] ([$memory getOrient]) face a macro or the die edge"
  } elseif {$facing == 0 && $stage ne "2_floorplan"} {
    fail "pins of [$memory getName] ([$memory getOrient]) face no logic"
  }
}

proc centre_x {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2.0}]
}

proc centre_y {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [expr {($y0 + $y1) / 2.0}]
}

proc expect_orient {inst orient reason} {
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], expected $orient ($reason)"
    return 0
  }
  return 1
}

# Macro arrangement
set arrangement_ok 1
if {$level eq "re_match"} {
  set caches {}
  set banks {}
  set copies {}
  foreach memory $memories {
    switch [[$memory getMaster] getName] {
      fakeram7_256x34 { lappend caches $memory }
      fakeram_256x128 { lappend banks $memory }
      fakeram7_64x256 { lappend copies $memory }
    }
  }
  if {[llength $caches] != 4 || [llength $banks] != 8 || [llength $copies] != 2} {
    fail "expected 4 cache ways, 8 store banks and 2 copies"
    set arrangement_ok 0
  } else {
    set channel [expr {([centre_x [lindex $copies 0]] + [centre_x [lindex $copies 1]]) / 2.0}]
    set first_bank [tcl::mathfunc::min {*}[lmap bank $banks {centre_x $bank}]]
    foreach cache $caches {
      set arrangement_ok [expr {[expect_orient $cache MY "cache pins toward the core"] && $arrangement_ok}]
      if {[centre_x $cache] >= $first_bank} {
        fail "[$cache getName] is not in the near column"
        set arrangement_ok 0
      }
    }
    foreach bank $banks {
      set orient [expr {[centre_x $bank] < $channel ? "MY" : "R0"}]
      set arrangement_ok [expr {[expect_orient $bank $orient "pins toward the compare channel"] && $arrangement_ok}]
    }
    foreach copy $copies {
      set arrangement_ok [expr {[expect_orient $copy R0 "pins toward the compare channel"] && $arrangement_ok}]
    }
  }
} else {
  set order {u_match_west_outer u_match_west_inner u_match_east_inner u_match_east_outer}
  set placed {}
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no partition $name"
      set arrangement_ok 0
      continue
    }
    lappend placed $inst
    set orient [expr {[string match *west* $name] ? "MY" : "R0"}]
    set arrangement_ok [expr {[expect_orient $inst $orient "near edge toward the spine"] && $arrangement_ok}]
  }
  if {[llength $placed] == 4} {
    set boxes [lmap inst $placed {box_um [$inst getBBox]}]
    set spine [list [lindex $boxes 1 2] [lindex $core 1] [lindex $boxes 2 0] [lindex $core 3]]
    for {set i 0} {$i < 3} {incr i} {
      set gap [expr {[lindex $boxes [expr {$i + 1}] 0] - [lindex $boxes $i 2]}]
      if {$i != 1 && ($gap > 10.0 + 1e-6 || $gap < 0)} {
        fail "channel between [[lindex $placed $i] getName] and [[lindex $placed [expr {$i + 1}]] getName] is $gap um, at most 10 um"
        set arrangement_ok 0
      }
    }
    foreach box $boxes inst $placed {
      set south [expr {[lindex $box 1] - $die_y0}]
      if {abs($south - 10.0) > 0.5} {
        fail "[$inst getName] leaves a south channel of $south um, the plan gives 10 um"
        set arrangement_ok 0
      }
    }
    foreach memory $memories {
      lassign [box_um [$memory getBBox]] x0 y0 x1 y1
      set middle [expr {($die_y0 + $die_y1) / 2.0}]
      if {$x0 < [lindex $spine 0] || $x1 > [lindex $spine 2]} {
        fail "[$memory getName] lies outside the spine column"
        set arrangement_ok 0
      } elseif {abs([centre_y $memory] - $middle) > ($die_y1 - $die_y0) / 4.0} {
        fail "[$memory getName] is not in the middle of the spine column"
        set arrangement_ok 0
      }
    }
  }
}
if {$arrangement_ok} {
  pass "macro arrangement and orientation"
}

# Utilization: standard cells and taps over the core (top: the spine column) less the
# memories, their halos and hard placement blockages
set free_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
if {$level ne "re_match" && [info exists spine]} {
  set free_area [expr {([lindex $spine 2] - [lindex $spine 0]) * ([lindex $spine 3] - [lindex $spine 1])}]
}
foreach memory $memories {
  lassign [grow [box_um [$memory getBBox]] $halo] x0 y0 x1 y1
  set free_area [expr {$free_area - ($x1 - $x0) * ($y1 - $y0)}]
}

# Hard placement blockages (the partition's pin lane) hold no cells either
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    set free_area [expr {$free_area - ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set utilization [expr {100.0 * $std_area / $free_area}]
if {$stage eq "2_floorplan"} {
  set low [expr {$utilization_target - 0.2}]
  set high [expr {$utilization_target + 0.2}]
} else {
  # Placement adds port buffers and timing repair, up to 10 points.
  set low [expr {$utilization_target - 2.0}]
  set high [expr {$utilization_target + 10.0}]
}
set shown [format %.1f $utilization]
if {$utilization < $low || $utilization > $high} {
  fail "utilization $shown% at $stage, expected $low to $high% (start $utilization_target%)"
} else {
  pass "utilization $shown% at $stage (start $utilization_target%)"
}

# Pin sides
proc pin_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
  }
  return {}
}

proc edge_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set centre [pin_centre $bterm]
  if {$centre eq ""} {
    return unplaced
  }
  lassign $centre x y
  set near 0.5
  if {$x - $die_x0 < $near} { return west }
  if {$die_x1 - $x < $near} { return east }
  if {$y - $die_y0 < $near} { return south }
  if {$die_y1 - $y < $near} { return north }
  return inside
}

if {$level eq "re_match"} {
  set sides {
    west {bc_in* anc_in* rst_n res_out* relay_res_out*}
    east {bc_out* anc_out* relay_rst_n relay_res_in*}
    south {clk part_id* scan_*}
  }
  set span [list $die_x0 $die_x1]
} else {
  set sides {
    south {in_* clk rst_n scan_*}
    north {out_* apb_* pclk presetn}
  }
  set span [list [lindex $spine 0] [lindex $spine 2]]
}
set pin_misses 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set edge [edge_of $bterm]
  if {$wanted eq ""} {
    fail "pin $name has no side in the plan"
    incr pin_misses
  } elseif {$edge ne $wanted} {
    fail "pin $name is on the $edge edge, the plan gives $wanted"
    incr pin_misses
  } elseif {$edge in {north south}} {
    set x [lindex [pin_centre $bterm] 0]
    if {$x < [lindex $span 0] || $x > [lindex $span 1]} {
      fail "pin $name lies outside the spine column"
      incr pin_misses
    }
  }
}
set clock_x [lindex [pin_centre [$block findBTerm clk]] 0]
if {abs($clock_x - ($die_x0 + $die_x1) / 2.0) > 1.0} {
  fail "clk is at x = $clock_x, not at the centre of the south edge"
  incr pin_misses
}
if {$level eq "re_match"} {
  # A relayed bit leaves the far edge at the height at which it enters the near edge.
  set pairs {rst_n relay_rst_n}
  foreach {from to} {bc_in bc_out anc_in anc_out res_out relay_res_in} {
    set count [llength [get_ports -quiet "${from}\[*\]"]]
    for {set i 0} {$i < $count} {incr i} {
      lappend pairs "${from}\[$i\]" "${to}\[$i\]"
    }
  }
  foreach {from to} $pairs {
    set y_from [lindex [pin_centre [$block findBTerm $from]] 1]
    set y_to [lindex [pin_centre [$block findBTerm $to]] 1]
    if {abs($y_from - $y_to) > 0.001} {
      fail "$to leaves at y = $y_to, $from enters at y = $y_from"
      incr pin_misses
    }
  }
}
if {$pin_misses == 0} {
  pass "every pin on its edge"
}

# Scan chains, stitched after global placement
if {$stage eq "2_floorplan"} {
  set chain_ports {}
}

proc clock_port_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A cell passes a chain on when its Liberty function is a buffer or an inverter.
# A standard cell without Liberty fails the check, because a chain through it
# could not be followed.
set pass_through [dict create]
proc passes_through {master} {
  global pass_through
  set name [$master getName]
  if {![dict exists $pass_through $name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq ""} {
      if {![$master isBlock]} {
        fail "no Liberty view of $name, so a chain through it cannot be followed"
      }
      dict set pass_through $name 0
    } else {
      dict set pass_through $name [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
    }
  }
  return [dict get $pass_through $name]
}

# Input pins and output ports that a net reaches, also through the buffers and
# inverters that placement puts on long nets and at ports
proc loads_of {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_through [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend inputs $iterm
      }
    }
  }
  return [list $inputs $ports]
}

proc scan_loads {net} {
  lassign [loads_of $net] inputs ports
  set flops {}
  foreach iterm $inputs {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops [$iterm getInst]
    }
  }
  return [list $flops $ports]
}

set chained [dict create]
set scan_flops [lmap cell $cells {expr {[string match SDFH* [[$cell getMaster] getName]] ? $cell : [continue]}}]
set chain_ok 1
set lengths {}
dict for {clock range} $chain_ports {
  lassign $range first last
  set clock_lengths {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      fail "scan_in\[$bit\] drives nothing"
      set chain_ok 0
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last_flop ""
    set ports {}
    while 1 {
      lassign [scan_loads $net] next ports
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        fail "chain $bit branches after [$net getName]"
        set chain_ok 0
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $chained [$flop getName]]} {
        fail "chain $bit meets [$flop getName] a second time"
        set chain_ok 0
        break
      }
      dict set chained [$flop getName] $bit
      if {[clock_port_of [[$flop findITerm CLK] getNet]] ne $clock} {
        fail "chain $bit of clock $clock holds [$flop getName] of another clock"
        set chain_ok 0
      }
      incr length
      set last_flop $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {"scan_out\[$bit\]" ni $ports} {
      fail "chain $bit does not end at scan_out\[$bit\]"
      set chain_ok 0
    }
    if {$last_flop ne "" && [regexp {(^|[./])meta($|\$)} [$last_flop getName]]} {
      fail "chain $bit ends on the synchronizer stage [$last_flop getName]"
      set chain_ok 0
    }
    lappend lengths $length
    lappend clock_lengths $length
  }
  if {[llength $clock_lengths] > 0 && [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 2} {
    fail "chains of clock $clock are unbalanced: $clock_lengths"
    set chain_ok 0
  }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained != 0 && [llength $chain_ports] > 0} {
  fail "$unchained scan flops are on no chain"
  set chain_ok 0
}
if {$chain_ok && [llength $lengths] > 0} {
  pass "[llength $lengths] scan chains of $lengths flops"
}

# Partitions at the top: their chains meet the top's scan ports
if {$level ne "re_match" && [llength $chain_ports] > 0} {
  set partition_misses 0
  foreach name {u_match_west_outer u_match_west_inner u_match_east_inner u_match_east_outer} index {0 1 2 3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    for {set j 0} {$j < 8} {incr j} {
      set bit [expr {8 * $index + $j}]
      set in_port [$block findBTerm "scan_in\[$bit\]"]
      set in_pin [$inst findITerm "scan_in\[$j\]"]
      set out_pin [$inst findITerm "scan_out\[$j\]"]
      set joined_in 0
      if {$in_port ne "NULL" && [$in_port getNet] ne "NULL"} {
        lassign [loads_of [$in_port getNet]] inputs ports
        set joined_in [expr {$in_pin in $inputs}]
      }
      set joined_out 0
      if {$out_pin ne "NULL" && [$out_pin getNet] ne "NULL"} {
        lassign [loads_of [$out_pin getNet]] inputs ports
        set joined_out [expr {"scan_out\[$bit\]" in $ports}]
      }
      if {!$joined_in} {
        fail "$name scan_in\[$j\] is not reached from scan_in\[$bit\]"
        incr partition_misses
      }
      if {!$joined_out} {
        fail "$name scan_out\[$j\] does not reach scan_out\[$bit\]"
        incr partition_misses
      }
    }
  }
  if {$partition_misses == 0} {
    pass "partition chains joined to scan_in\[31:0\] and scan_out\[31:0\]"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $level $stage FAILED ($failures misses)"
  exit 1
}
puts "check_floorplan: $level $stage passed"
exit 0
