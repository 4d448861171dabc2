# Routed layout picture
# The final database by default; DRAW_DB and DRAW_PNG name another routed database and its picture.

set database $::env(FLOW_BUILD)/final/final.odb
set picture $::env(FLOW_BUILD)/final/final.png
if {[info exists ::env(DRAW_DB)]} {
  set database $::env(DRAW_DB)
  set picture $::env(DRAW_PNG)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Draw the die with signal wires, without supply straps and filler
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $picture
