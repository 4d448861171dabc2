# Join the last rail before each end of an M5 strap to that strap
#
# pdngen ends the core grid's M5 straps short of a macro's halo, one rail of their own net before it, so the row
# under the halo has no via stack on its rail. Beneath banks 1 and 2 that rail runs 66 um (x 84 to 151 um, y 98.01 um)
# fed only from its ends, and sign-off read 49 mV (7.0%) of static drop on it (run signoff-a12). This procedure
# lengthens each M5 strap to the next rail of its net beyond either end, where that rail crosses the strap within
# one rail pitch and has no via there, and adds the same M2-to-M5 via stack that pdngen puts on every other rail.
# It takes the rail pitch in um, returns the number of stacks added, and prints them per net.

proc join_grid_ends {block rail_pitch} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set m2 [$tech findLayer M2]
  set m5 [$tech findLayer M5]
  set pitch [expr {round($rail_pitch * $dbu)}]
  set added 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set straps {}
    set stacks {}
    set stack_vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set via_name [$via getName]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach prefix {VIA23 VIA34 VIA45} {
            if {[string match ${prefix}_* $via_name]} {
              dict set stack_vias $prefix $via
              if {$prefix eq "VIA45"} {
                dict set stacks "$x $y" 1
              }
            }
          }
          continue
        }
        set layer [$box getTechLayer]
        if {$layer eq $m2 && [$box getDX] > [$box getDY]} {
          lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        } elseif {$layer eq $m5 && [$box getDY] > [$box getDX]} {
          lappend straps $box
        }
      }
    }
    if {[dict size $stack_vias] != 3} {
      error "join_grid_ends: no M2-to-M5 via stack of $name to copy"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach strap $straps {
      set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
      # The strap overhangs its end via by the same length at either end
      foreach {end direction} [list [$strap yMax] 1 [$strap yMin] -1] {
        set best ""
        foreach rail $rails {
          lassign $rail y x_min x_max
          set beyond [expr {($y - $end) * $direction}]
          if {$beyond > 0 && $beyond <= $pitch && $x > $x_min && $x < $x_max && ![dict exists $stacks "$x $y"]} {
            set best $y
          }
        }
        if {$best eq ""} {
          continue
        }
        # Lengthen the strap past the rail by its overhang at its last via, and stack the vias on the rail
        set overhang 0
        foreach rail $rails {
          set y [lindex $rail 0]
          if {[dict exists $stacks "$x $y"] && abs($end - $y) < $pitch} {
            set overhang [expr {abs($end - $y)}]
          }
        }
        if {$overhang == 0} {
          set overhang [expr {round(0.023 * $dbu)}]
        }
        if {$direction > 0} {
          odb::dbSBox_create $swire $m5 [$strap xMin] $end [$strap xMax] [expr {$best + $overhang}] STRIPE
        } else {
          odb::dbSBox_create $swire $m5 [$strap xMin] [expr {$best - $overhang}] [$strap xMax] $end STRIPE
        }
        foreach prefix {VIA23 VIA34 VIA45} {
          odb::dbSBox_create $swire [dict get $stack_vias $prefix] $x $best STRIPE
        }
        dict set stacks "$x $best" 1
        lappend ::grid_ends_added [list $name [expr {$x / double($dbu)}] [expr {$best / double($dbu)}] $direction]
        incr count
      }
    }
    puts "Grid ends: $name $count M2-to-M5 via stacks added at the ends of [llength $straps] M5 straps"
    incr added $count
  }
  return $added
}
