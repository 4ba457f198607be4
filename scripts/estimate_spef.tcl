# Parasitics estimated from placement

source scripts/check_common.tcl
set database [require_env estimate CHECK_DB]
set output [require_env estimate CHECK_SPEF]
set platform_dir [require_env estimate PLATFORM_DIR]
require_file estimate $database

# Read the slow corner's libraries and the placed database
source flow/settings/platform.tcl
foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $database
source $platform_dir/setRC.tcl

# Estimate and write every net
estimate_parasitics -placement -spef_file $output
require_file estimate $output
puts "estimate: wrote [file tail $output] from [file tail $database]"
