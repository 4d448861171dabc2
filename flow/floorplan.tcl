# Floorplan

source $::env(FLOW_BUILD)/vars.tcl
source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
# Read the technology, the cells and the synthesized netlist, with the clock gate's V1 keep-out (flow/cell_lef.tcl)
# This takes the place of ORFS's 1_synth.odb, which holds the same netlist with the kit's cell LEFs.
source [file dirname [info script]]/cell_lef.tcl
read_lef $::env(TECH_LEF)
read_lef [cell_lef $::env(SC_LEF)]
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef [cell_lef $lef]
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make the rows and tracks
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Shorten every row that reaches into the notch or within 1.08 um (20 sites) of its west and south edges
# The keep-out leaves no pin where its wire must end against the notch's obstruction: route-a12 left its only router
# marker there, M4 spacing between that obstruction and a wire ending at its edge (x 236.6 um, y 189.6 um). The rows
# end short of it, so that each row's end cap stands outside it.
lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top
set keep_out 1.08
set notch_x [expr {round($notch_left * $dbu)}]
set notch_y [expr {round($notch_bottom * $dbu)}]
set keep_x [expr {$notch_x - round($keep_out * $dbu)}]
set keep_y [expr {$notch_y - round($keep_out * $dbu)}]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set x [lindex $origin 0]
  set sites [expr {($keep_x - $x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  incr shortened
}
puts "Floorplan: shortened $shortened rows at x = [expr {$keep_x / double($dbu)}], $keep_out um short of the notch"

# Keep cells and wires out of the notch
create_blockage -region $::env(NOTCH_AREA)
foreach level {1 2 3 4 5 6 7} {
  create_obstruction -region $::env(NOTCH_AREA) -layer M$level
}
puts "Floorplan: blocked $::env(NOTCH_AREA) for placement and on M1 to M7"

# Give each constant input a tie cell of its own
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

write_db $::env(FLOW_BUILD)/2_1_floorplan.odb
