# Routed layout picture

read_db $::env(FLOW_BUILD)/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Draw the die with signal wires, without supply straps and filler
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(FLOW_BUILD)/final/final.png
