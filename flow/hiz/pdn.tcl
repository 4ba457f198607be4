# Top power grid

source flow/common.tcl
source flow/settings/pdn.tcl
load_stage

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps, M7 straps over the whole die, and the M8 and M9 mesh with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Vias from the M7 straps down to each slice's M6 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells hiz_slice -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# The grid generator also leaves pin stubs where the M8 straps meet the die edge.
# Make the supply pins anew from their M9 shapes alone.
foreach net_name {VDD VSS} {
  set bterm [[block] findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
  puts "pdn: $net_name has [llength $shapes] pins on $supply_pin_layer"
}

# Every supply net must reach the taps and the macros
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage
