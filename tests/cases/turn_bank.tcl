# Filter bank turned away from its channel

read_db $::env(FLOW_BUILD)/3_1_global_place.odb

# Turn the first mirrored bank back to R0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "Turned [$inst getName] to R0"
    break
  }
}

file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/turned_bank.odb
