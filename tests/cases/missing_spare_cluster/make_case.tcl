# Slice without one spare cluster

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Release the plane cluster from dont_touch, then remove its cells and tie net
set net [$block findNet spare_plane_tie_lo]
if {$net eq "NULL"} {
  error "case: no plane cluster in $::env(CASE_INPUT)"
}
$net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_plane_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy $net
write_db $::env(CASE_DB)
puts "case: removed $removed cells of the plane cluster, wrote $::env(CASE_DB)"
