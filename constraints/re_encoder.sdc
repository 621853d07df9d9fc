# re_encoder top-level constraints, in ps and fF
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

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Test mode
if {$mode eq "func"} {
  # functional capture, scan muxes on D
  set_case_analysis 0 [get_ports scan_en]
  # clock gates by their enables
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # scan muxes on SI for shifting
  set_case_analysis 1 [get_ports scan_en]
  # clock gates open; the reset synchronizers act as in function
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
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk in_valid in_start in_end in_bytes[*] in_data[*] out_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] rst_n presetn scan_en scan_mode scan_in[*]}]

# Ingress from the classifier
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 [get_ports {in_valid in_start in_end in_bytes[*] in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_start in_end in_bytes[*] in_data[*]}]
set_output_delay {*}$core -max 500 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Egress to the encapsulator
set_output_delay {*}$core -max 500 [get_ports {out_valid out_start out_end out_token out_bytes[*] out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_start out_end out_token out_bytes[*] out_data[*]}]
set_input_delay {*}$core -max 450 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan
# The last chain holds the pclk flops, so its two ports are timed against pclk.
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set pclk_scan_in [get_ports {scan_in[40]}]
set pclk_scan_out [get_ports {scan_out[40]}]
set core_scan_in [lsearch -all -inline -not -exact $core_scan_in $pclk_scan_in]
set core_scan_out [lsearch -all -inline -not -exact $core_scan_out $pclk_scan_out]
set_input_delay {*}$core -max 500 [concat [get_ports {scan_en scan_mode}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en scan_mode}] $core_scan_in]
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 500 $pclk_scan_in
set_input_delay {*}$apb -min 0 $pclk_scan_in
set_output_delay {*}$apb -max 500 $pclk_scan_out
set_output_delay {*}$apb -min 0 $pclk_scan_out
if {$mode eq "func"} {
  # The tester reads scan_out only while shifting, and in functional mode the
  # ports carry the last flop of each chain, whose value nobody samples.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Resets
# Both resets assert asynchronously into their synchronizers, so they get a bound
# of one core period instead of a clocked budget, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# Requests and acknowledges cross through two-flop synchronizers, and the held
# address, data and read word are stable for at least two clk cycles when
# sampled, so one core period bounds every path between the two clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
