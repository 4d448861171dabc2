# Remove the special wires that hold no shape from a routed database before it is finished
#
# flow/grid_ends.tcl creates one special wire on each supply net before it knows whether that net needs a via stack.
# In the closing ECO's route of eco-a13 it added 4 stacks on VDD and none on VSS, and the empty VSS wire was written to
# DEF as a bare "+ ROUTED", which KLayout's DEF reader stopped on ("Not a floating-point value: M5") when the final
# stage merged the GDS. This stage deletes each empty special wire and says how many it deleted.

set db_file $::env(EMPTY_SWIRES_DB)
read_db $db_file
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
      incr removed
      puts "Empty special wires: removed one on [$net getName]"
    }
  }
}
puts "Empty special wires: $removed removed"
write_db $db_file
