# Clock tree settings, before the tree is built

set block [ord::get_db_block]

# Registers by clock net
set flops_on_net [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict lappend flops_on_net [$net getName] [$inst getName]
    }
  }
}

# The tree builder would put the memories on a macro tree of their own, whose
# arrivals spread far from the registers'. Each memory clock pin gets its own
# buffer at the pin instead, so the tree sees a plain cell input there and
# balances it with the registers.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set memory_buffers 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || ![dict exists $flops_on_net [$net getName]]} {
    continue
  }
  set suffix [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$suffix]
  set memory_net [odb::dbNet_create $block clknet_memory_$suffix]
  $memory_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr memory_buffers
}
global_connect
detailed_placement
puts "cts_setup: $memory_buffers memory clock pins behind their own buffers"
