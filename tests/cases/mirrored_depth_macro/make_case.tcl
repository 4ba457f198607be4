# Wide slice with one depth macro mirrored

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Mirror the upper half of bank 1 in place, so that its pins face away from the pin channel
set name {u_bank.g_bank\[1\].u_depth.u_macro_high}
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "case: no $name in $::env(FLOW_INPUT)"
}
set before [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation [lindex $before 0] [lindex $before 1]
$inst setPlacementStatus $status
set after [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
if {$before ne $after} {
  error "case: mirroring moved $name from $before to $after"
}
puts "case: $name mirrored to MY in place"

write_db $::env(FLOW_OUTPUT)
