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
# arrivals spread far from the registers'. Their clock pins leave the net here and
# join the register tree in cts_finish.tcl, at the leaf of the nearest register.
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || ![dict exists $flops_on_net [$net getName]]} {
    continue
  }
  lappend ::memory_clocks [list [$inst getName] [dict get $flops_on_net [$net getName]]]
  $pin disconnect
}
puts "cts_setup: [llength $::memory_clocks] memory clock pins set aside"
