# Power grid

source $::env(FLOW_BUILD)/vars.tcl
read_db $::env(FLOW_BUILD)/2_3_pins.odb

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make rails, straps and the block's supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$::env(TOP_STRAP_PITCH) / 2 - 0.544}] -pitch $::env(TOP_STRAP_PITCH) -offset 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts 80 nm apart, since the default array breaks the 45 nm V6 spacing rule of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# Join the SRAMs through M5 straps over their M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Join the rail before each end of a core M5 strap at a macro's halo to that strap (flow/grid_ends.tcl): without
# these via stacks sign-off read 7.00% of static drop on the rail under banks 1 and 2 (run signoff-a12)
source [file join [file dirname [file normalize [info script]]] grid_ends.tcl]
puts "Grid ends: [join_grid_ends [ord::get_db_block] $::env(RAIL_PITCH)] via stacks added at the ends of the M5 straps"

# Reinforce the grid over the buffer SRAM column
# pdngen makes a grid per core or per macro only, so the extra straps and rows are drawn here. They are not block
# pins, so the chip's M8 straps still feed the block only at its own M7 straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach via [$block getVias] {
  if {[string match via6_7_544_288_* [$via getName]]} { set strap_via $via }
  if {[string match via5_6_120_288_* [$via getName]]} { set row_via $via }
}
lassign $::env(BUFFER_COLUMN_AREA) column_left column_bottom column_right column_top
set margin [expr {round($::env(COLUMN_GRID_MARGIN) * $dbu)}]
set left [expr {round($column_left * $dbu) - $margin}]
set right [expr {round($column_right * $dbu) + $margin}]
set bottom [expr {round(($column_bottom - $::env(COLUMN_GRID_END)) * $dbu)}]
set top [expr {round(($column_top + $::env(COLUMN_GRID_END)) * $dbu)}]
# Space the extra M7 straps ten tracks apart, so that they stay on the M7 track grid of the pin straps
set strap_step [expr {round(0.64 * $dbu)}]
set row_step [expr {round($::env(STRAP_PITCH) * $dbu / 2)}]

foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Find the straps, rows and M5 straps that cross the column
  set straps {}
  set rows {}
  set verticals {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$layer eq "M7" && $x >= $left && $x <= $right} {
        lappend straps $wire
      }
      if {$layer eq "M6" && $y >= $bottom && $y + $row_step <= $top && [$wire xMin] < $left && [$wire xMax] > $right} {
        lappend rows $y
        set row_half [expr {([$wire yMax] - [$wire yMin]) / 2}]
      }
      if {$layer eq "M5" && $x >= $left && $x <= $right} {
        lappend verticals $wire
      }
    }
  }
  set reinforcement [odb::dbSWire_create $net ROUTED]

  # Add M7 straps beside each strap, joined to every M6 row
  foreach strap $straps {
    set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
    set centre [expr {[$strap xMin] + $half}]
    set strap_top [expr {min($top, [$strap yMax])}]
    for {set k 1} {$k <= $::env(COLUMN_STRAPS)} {incr k} {
      foreach x [list [expr {$centre - $k * $strap_step}] [expr {$centre + $k * $strap_step}]] {
        odb::dbSBox_create $reinforcement [$tech findLayer M7] [expr {$x - $half}] $bottom [expr {$x + $half}] $strap_top STRIPE
        foreach y $rows {
          odb::dbSBox_create $reinforcement $strap_via $x $y STRIPE
        }
      }
    }
  }

  # Add an M6 row halfway between each pair of rows, joined to every strap above and M5 strap below
  foreach row $rows {
    set y [expr {$row + $row_step}]
    odb::dbSBox_create $reinforcement [$tech findLayer M6] $left [expr {$y - $row_half}] $right [expr {$y + $row_half}] STRIPE
    foreach strap $straps {
      set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
      for {set k -$::env(COLUMN_STRAPS)} {$k <= $::env(COLUMN_STRAPS)} {incr k} {
        odb::dbSBox_create $reinforcement $strap_via [expr {$centre + $k * $strap_step}] $y STRIPE
      }
    }
    foreach vertical $verticals {
      if {$y - $row_half >= [$vertical yMin] && $y + $row_half <= [$vertical yMax]} {
        odb::dbSBox_create $reinforcement $row_via [expr {([$vertical xMin] + [$vertical xMax]) / 2}] $y STRIPE
      }
    }
  }
  puts "Column grid: $name [llength $straps] straps and [llength $rows] rows reinforced"
}

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_BUILD)/2_4_pdn.odb
