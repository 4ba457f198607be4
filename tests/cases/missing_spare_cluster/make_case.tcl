# Level without one spare cluster

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set cluster $::env(CASE_CLUSTER)

# Release the cluster from dont_touch, then remove its cells and tie net
set net [$block findNet spare_${cluster}_tie_lo]
if {$net eq "NULL"} {
  error "case: no $cluster cluster in $::env(CASE_INPUT)"
}
$net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[regexp "^spare_${cluster}_\[a-z\]+\[0-9\]+\$" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy $net
write_db $::env(CASE_DB)
puts "case: removed $removed cells of the $cluster cluster, wrote $::env(CASE_DB)"
