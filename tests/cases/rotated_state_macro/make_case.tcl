# Slice with its state macro turned by 90 degrees

read_db $::env(FLOW_INPUT)

# Turn the state macro about its origin, as a macro placer free to rotate might
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to R90"
  }
}

write_db $::env(FLOW_OUTPUT)
