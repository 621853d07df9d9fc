# Synthesis with every module kept, for a count by unit: TOP SDC NETLIST REPORT_DIR SOURCES...

set top [lindex $argv 0]
set sdc [lindex $argv 1]
set netlist [lindex $argv 2]
set reports [lindex $argv 3]
set sources [lrange $argv 4 end]
if {[llength $sources] == 0 || ![file isfile $sdc]} {
  error "usage: synth_units.tcl TOP SDC NETLIST REPORT_DIR SOURCES..."
}
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach block_lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $block_lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN*}

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Hierarchy
# With "across" the logic is optimised over the borders as in the flat run and then grouped
# into its modules. With "borders" each module is built apart.
set keep [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : "borders"}]
switch -- $keep {
  borders { set_keep_hierarchy -all }
  across { set_keep_hierarchy -all -across }
  default { error "SYNTH_KEEP must be borders or across, not $keep" }
}

set defines {}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$sources

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
