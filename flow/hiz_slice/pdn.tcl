# Slice power grid

source flow/common.tcl
source flow/settings/pdn.tcl
load_stage

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps over rows and SRAMs alike, and M6 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from the M5 straps down to the SRAMs' M4 stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply net must reach the taps and the macros
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage
