# Seiad-HIZ slice, scan shift mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derate
# The fakeram views are typical only, so their delays get 10% either way.
# The wide derivative has no 256x128 macro, whose view is then not read.
if {[info exists ::env(HIZ_VARIANT)] && $::env(HIZ_VARIANT) eq "wide"} {
  set sram_cells [get_lib_cells */fakeram_256x64]
} else {
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test controls
# The chains shift with scan_en high.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Set timing_views to 1 before reading this file to write the slice's timing
# views, because a driving cell on clk would count into every arc of them.
if {![info exists timing_views] || !$timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Spine ports
# The top's share of a shift cycle is 40%, as at its own ports.
set spine_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set spine [at_mean_arrival clk]
set_input_delay {*}$spine -max 4000 $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max 4000 [all_outputs]
set_output_delay {*}$spine -min 0 [all_outputs]
