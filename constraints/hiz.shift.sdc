# Seiad-HIZ top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# The chains shift with scan_en high, and test mode takes both reset pins
# past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while the chains shift. rst_n feeds
# both domains once the synchronizers are bypassed, so timing it against one
# clock would only make a false crossing.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

# Drivers and loads
# Set timing_views to 1 before reading this file to write the top's timing
# views, because a driving cell on clk would count into every arc of them.
if {![info exists timing_views] || !$timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Core ports and chains
# Chains 0 to 18 are clocked by clk and chain 19 by apb_clk.
set core_inputs [get_ports {prim_valid prim_data[*] rdo_ready}]
set core_outputs [get_ports {prim_ready rdo_valid rdo_data[*] rdo_last}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports and chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Clock domain crossings
# The clocks stay asynchronous in test. Functional crossings end in two-flop
# synchronizers or in registers loaded under a synchronized enable, so each is
# bounded to 1 ns, as in functional mode, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
