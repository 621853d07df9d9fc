# Netlist of a saved layout stage for the equivalence check

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Physical-only cells
# Taps, fillers and decaps have no timing view, so the checker would have to drop them by name.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)

# Copy without the scan outputs
# The nets stay behind as plain wires, so the chains are still there but nothing observes them.
foreach port $::env(CUT_PORTS) {
  set pattern [format {^%s(\[[0-9]+\])?$} $port]
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {$removed == 0} {
    error "equiv_netlist: no port $port"
  }
  puts "equiv_netlist: $removed bits of $port removed"
}

write_verilog -remove_cells $physical_only $::env(CUT_NETLIST_FILE)
