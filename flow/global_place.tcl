# Global placement

source flow/common.tcl
source flow/settings/place.tcl
load_stage

# Spread the cells for timing and routes. The netlist stays as it is, so that the
# placed design still holds the cell area at the start of placement.
global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed -keep_resize_below_overflow 0
source flow/spare_cells.tcl

# Hold the revision cells and put them beside the APB registers
if {$level eq "hiz"} { source flow/hiz/revision_cells.tcl }

report_area global_place
estimate_parasitics -placement
puts "place: worst setup slack [format %.1f [setup_wns]] ps after global placement"

save_stage
