# Made-up database from a small netlist

set platform_dir $::env(PLATFORM_DIR)
source flow/settings/platform.tcl

# Link the netlist against the kit's cells
read_lef $tech_lef
foreach file [cell_lef_files] {
  read_lef $file
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)
write_db $::env(CASE_DB)
puts "case: wrote $::env(CASE_DB)"
