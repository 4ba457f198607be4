# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synth: $top into $out"

# Read the libraries
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# Keep flip-flops to cells that have a scan twin
# DFFHQx4 has no scan twin, falling-edge flops and latches have no place in
# this design, and the scan flops are swapped in by the layout flow. The
# fractional sizes are barred as in the platform, because placement has no
# sites for some of them.
set barred {DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Bar the logic cells of the flavours that the grade leaves to registers,
# clock gates and tie cells
foreach flavour $::env(SYNTH_REGISTER_ONLY_VT) {
  foreach cell [get_lib_cells */*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![string match {DFF*} $name] && ![string match {ICG*} $name] && ![string match {TIE*} $name]} {
      lappend barred $name
    }
  }
}
set_dont_use $barred

# Read the design
foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Keep module paths in cell names for the report by unit
set_keep_hierarchy -all -across

# Keep every register of the source
set_register_policy keep
set_keep_registers

# Keep register polarity, and let choices whose select may be unknown after
# reset give what the RTL gives, so four-state simulation of the netlist
# shows no unknown that the RTL lacks
set_design_rules -same_polarity -needed_arms
set_reset_inputs $::env(SYNTH_RESETS)
set_thread_count $::env(SYNTH_THREADS)

# Keep the revision cells
# Each bit of the revision has a high and a low tie cell, of which one drives
# nothing until a metal change moves the bit to it, so both are held.
set revision [get_cells -quiet -hierarchical u_revision]
if {[llength $revision] > 0} {
  set_dont_touch $revision
  puts "synth: revision cells held in [get_full_name $revision]"
}

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages

# Write the reports
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_checks.txt
report_cell_usage > $out/synth_cells.txt
report_self_check > $out/synth_self_check.txt

# Write the netlist
write_netlist -flat -paths $out/1_synth.v
puts "synth: worst setup slack [worst_slack -max] ps"
