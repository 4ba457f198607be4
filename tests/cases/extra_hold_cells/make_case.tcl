# Level with hold cells added up to a count

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set wanted $::env(CASE_HOLD_CELLS)

# Count the hold cells by name, as hold repair names them
set count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr count
  }
}
if {$count == 0 || $count >= $wanted} {
  error "case: $::env(CASE_INPUT) holds $count hold cells, so none can be added to reach $wanted"
}

# Add unplaced, unconnected hold buffers of the smallest size, so that the
# count rises while their area stays far below the share limit
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "case: no HB1xp67_ASAP7_75t_R in the libraries of $::env(CASE_INPUT)"
}
set added 0
while {$count + $added < $wanted} {
  incr added
  odb::dbInst_create $block $master hold_case_$added
}
puts "case: $count hold cells, $added added to reach $wanted"

write_db $::env(CASE_DB)
