# Top with an east slice left unmirrored

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Turn slice 1 back to R0 in place, as a placer that keeps every slice upright would
set inst [$block findInst u_slice1]
if {$inst eq "NULL"} {
  error "case: no u_slice1 in $::env(FLOW_INPUT)"
}
set before [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation [lindex $before 0] [lindex $before 1]
$inst setPlacementStatus $status
set after [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
if {$before ne $after} {
  error "case: turning moved u_slice1 from $before to $after"
}
puts "case: u_slice1 turned to R0 in place"

write_db $::env(FLOW_OUTPUT)
