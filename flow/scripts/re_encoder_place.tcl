# Placement hook of the top: scan input buffers, then the setup repair

# The chains are stitched after the flow has buffered its ports, so a scan input
# can reach its first flop with no buffer between. Each such port gets one here.
set block [ord::get_db_block]
set port_buffer BUFx2_ASAP7_75t_R
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {![string match scan_in* $name] || $net eq "NULL"} {
    continue
  }
  set unbuffered 0
  foreach load [$net getITerms] {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    regsub -all {\W} $name _ suffix
    insert_buffer -net $name -buffer_cell $port_buffer \
      -buffer_name port_buffer_$suffix -net_name port_net_$suffix
    puts "re_encoder_place: $name buffered"
  }
}

source $::env(FLOW_SCRIPTS)/place_repair.tcl
