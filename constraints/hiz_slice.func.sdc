# Seiad-HIZ slice, functional mode

source /opt/signoff/sdc.tcl

# Speed grade
# At 1.2 GHz the slice keeps 250 ps of a spine output path, well above the
# 160 ps that its side took on the release 1.2 layouts, and the top gets the
# rest. Scan outputs keep the 1.0 GHz budget (below).
set speed_grade [expr {[info exists ::env(HIZ_GRADE)] ? $::env(HIZ_GRADE) : 1000}]
switch $speed_grade {
  1000 {
    set clk_period 1000
    set spine_output_delay 450
  }
  1200 {
    set clk_period 833
    set spine_output_delay 553
  }
  default {
    error "hiz_slice.func.sdc: no speed grade $speed_grade"
  }
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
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
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Set timing_views to 1 before reading this file to write the slice's timing
# views, because a driving cell on clk would count into every arc of them.
if {![info exists timing_views] || !$timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Spine ports
# The top owns 450 ps of each cycle from its launching register to a slice
# input, and the grade's output delay from a slice output to its capturing
# register. Both levels count from the same mean clock arrival. The top's
# fastest path is taken as zero delay after the mean arrival, so every
# minimum delay is 0 and the slice meets hold at its inputs by itself.
set spine_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set spine [at_mean_arrival clk]
set_input_delay {*}$spine -max 450 $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set spine_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$spine -max $spine_output_delay $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs

# Scan outputs
# In functional mode scan_out follows the last flop of its chain, wherever
# the chain ends, so it keeps 450 ps outside in both grades. The top's scan
# ports keep 334 ps outside at 833 ps, which leaves 116 ps for its wires.
set_output_delay {*}$spine -max 450 [get_ports scan_out*]
set_output_delay {*}$spine -min 0 [get_ports scan_out*]
