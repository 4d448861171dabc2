# Global route preparation

# Leave a quarter of the tracks on every layer to the detailed router
# Run a2 used all of them, and its first detailed route iteration left 89,440 violations, 81% of them on M2 and M3.
set_global_routing_layer_adjustment M2-M7 0.25

# Keep the clock trunk on the upper layers
# The router lays only clock nets that drive no register on the clock range. In run route-a6 the trunk and region
# nets ran mostly on M3 to M5, at 19 to 36 ohm/um against 12 on M6 and M7, and the routed tree came 57 ps later than
# its placement estimate at SS. M4 is in the range as well, at 20 ohm/um like M5, since M6 is the range's only
# horizontal layer otherwise: with M5 to M7, the global route of run route-a10 had not converged after 34 of its 50
# extra iterations (50 minutes), with the first pass's horizontal overflow over the buffer SRAM column, where M2 and
# M4 are blocked and the grid's M6 rows are doubled.
set_routing_layers -signal M2-M7 -clock M4-M7

# Give the long trunk nets double spacing
# Each net of the clk tree that drives only buffers, clock gates or the clock multiplexer cells and spans more than 20 um
# gets the rule, which halves its coupling to its neighbours. The rule keeps each layer's default width: ASAP7 allows
# only the widths of each layer's width table (0.024, 0.12, ... um on M4 and M5; 0.032, 0.16, ... on M6 and M7), and
# requires every shape to be a rectangle. With double width (0.048 um on M4), the 177 rule nets of run route-a11 were
# in 4,241 of the 14,137 violations left after the detailed router's second iteration, among them all 3,289 of the
# kind 'Rect Only', where a wide wire meets a via or a pin.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -spacing *2
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set dbu [$block getDbUnitsPerMicron]
set pending [list [[$block findBTerm clk] getNet]]
set trunk_nets 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set next {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isBlock] || ![regexp {^(BUF|INV|MUX|AND|AO)} [$master getName]]} {
      set leaf 1
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  if {$leaf} {
    continue
  }
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) > 20 * $dbu} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
  lappend pending {*}$next
}
puts "Clock trunk: double spacing on $trunk_nets nets"
