# Seiad-HIZ top, functional mode

source /opt/signoff/sdc.tcl

# Speed grade
set speed_grade [expr {[info exists ::env(HIZ_GRADE)] ? $::env(HIZ_GRADE) : 1000}]
switch $speed_grade {
  1000 {
    set clk_period 1000
    set scan_port_delay 400
  }
  1200 {
    set clk_period 833
    set scan_port_delay 334
  }
  default {
    error "hiz.func.sdc: no speed grade $speed_grade"
  }
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Scan shift and test mode are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
# Set timing_views to 1 before reading this file to write the top's timing
# views, because a driving cell on clk would count into every arc of them.
if {![info exists timing_views] || !$timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Primitive port
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core -max 500 [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# Readout port
set_input_delay {*}$core -max 450 [get_ports rdo_ready]
set_input_delay {*}$core -min 0 [get_ports rdo_ready]
set_output_delay {*}$core -max 450 [get_ports {rdo_valid rdo_data[*] rdo_last}]
set_output_delay {*}$core -min 0 [get_ports {rdo_valid rdo_data[*] rdo_last}]

# APB port
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$apb -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains
# Chains 0 to 18 are clocked by clk and chain 19 by apb_clk. The chains
# shift only at 10 ns, so in functional mode the core chains keep 40% of the
# clk period outside, the least that the limits allow.
set core_chains {}
set core_chain_ends {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chains "scan_in\[$chain\]"
  lappend core_chain_ends "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_port_delay [get_ports $core_chains]
set_input_delay {*}$core -min 0 [get_ports $core_chains]
set_output_delay {*}$core -max $scan_port_delay [get_ports $core_chain_ends]
set_output_delay {*}$core -min 0 [get_ports $core_chain_ends]
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# Asynchronous resets
# Both resets may change at any time and reach only the clear pins of the
# reset synchronizers, so those paths get a bound and no hold check. Their
# test-mode paths around the synchronizers are cut by scan_mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Clock domain crossings
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer
# or in a register loaded under a synchronized enable while its source holds
# still, so each is bounded to 1 ns and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
