# re_match partition constraints, in ps and fF
# The mode comes from SIGNOFF_MODE (sign-off) or defaults to func with scan left free (flow).

source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::re_mode]} {
  set mode $::re_mode
} else {
  set mode flow
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test mode
# Sign-off holds the scan controls per mode; the flow leaves them free so that
# shift paths also get hold repair.
if {$mode eq "func"} {
  # functional capture, scan muxes on D
  set_case_analysis 0 [get_ports scan_en]
  # clock gates by their enables
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # scan muxes on SI for shifting
  set_case_analysis 1 [get_ports scan_en]
  # clock gates open
  set_case_analysis 1 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their arcs take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port environment
set_load 4 [all_outputs]

# The far-edge outputs end wires of about 150 um from the relay registers. At
# 320 ps inside the partition, its timing view and the top's load read them 5 ps
# over the 320 ps limit at the top (anc_out[6] in run r19), so the partition
# holds its outputs to 250 ps.
set_max_transition 250 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk bc_in[*] anc_in[*] rst_n relay_res_in[*] part_id[*] scan_en scan_mode scan_in[*]}]

# Near and far edge buses
# Every bus input lands in a register at the edge and every bus output leaves one,
# so the 1 ns hop from one partition's register to the next is split 400 ps inside
# the sender, 200 ps of channel and 400 ps inside the receiver.
set outside [at_mean_arrival clk]
set bus_inputs [get_ports {bc_in[*] anc_in[*] rst_n relay_res_in[*]}]
set bus_outputs [get_ports {bc_out[*] anc_out[*] relay_rst_n res_out[*] relay_res_out[*]}]
set_input_delay {*}$outside -max 600 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 600 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Position strap and scan
# They take the bus budget too, because they come through the south channel from
# the spine's registers.
set side_inputs [get_ports {part_id[*] scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 600 $side_inputs
set_input_delay {*}$outside -min 0 $side_inputs
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
