# Floorplan

source $::env(FLOW_BUILD)/vars.tcl
source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(FLOW_BUILD)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make the rows and tracks
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Shorten every row that reaches into the notch
lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top
set notch_x [expr {round($notch_left * $dbu)}]
set notch_y [expr {round($notch_bottom * $dbu)}]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set x [lindex $origin 0]
  set sites [expr {($notch_x - $x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  incr shortened
}
puts "Floorplan: shortened $shortened rows at x = $notch_left"

# Keep cells and wires out of the notch
create_blockage -region $::env(NOTCH_AREA)
foreach level {1 2 3 4 5 6 7} {
  create_obstruction -region $::env(NOTCH_AREA) -layer M$level
}
puts "Floorplan: blocked $::env(NOTCH_AREA) for placement and on M1 to M7"
# Keep cells 1.08 um (20 sites) off the notch's west and south edges, so that no pin lies where its wire must end
# against the notch's obstruction: route-a12 left its only marker there, M4 spacing between that obstruction and a
# wire ending at its edge (x 236.6 um, y 189.6 um)
set keep_out 1.08
create_blockage -region [list [expr {$notch_left - $keep_out}] [expr {$notch_bottom - $keep_out}] $notch_left $notch_top]
create_blockage -region [list $notch_left [expr {$notch_bottom - $keep_out}] $notch_right $notch_bottom]
puts "Floorplan: kept cells $keep_out um off the notch's west and south edges"

# Give each constant input a tie cell of its own
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

write_db $::env(FLOW_BUILD)/2_1_floorplan.odb
