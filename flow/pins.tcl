# Pin placement

source $::env(FLOW_BUILD)/vars.tcl
read_db $::env(FLOW_BUILD)/2_2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top
set pin_length 0.4

# Return the port names that match a pattern, bus bits in order
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place pins evenly between two coordinates of an edge, on tracks, alternating layers
proc place_along {names edge from to layers} {
  global block dbu die_right die_top notch_bottom pin_length
  set tech [[ord::get_db] getTech]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin count pitch
    } else {
      lassign [$grid getGridPatternX 0] origin count pitch
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set track [expr {round(($along * $dbu - $origin) / double($pitch))}]
    set along [expr {($origin + $track * $pitch) / double($dbu)}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer_name -location [list [expr {$pin_length / 2}] $along] -pin_size [list $pin_length $width] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer_name -location [list [expr {$die_right - $pin_length / 2}] $along] -pin_size [list $pin_length $width] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer_name -location [list $along [expr {$pin_length / 2}]] -pin_size [list $width $pin_length] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer $layer_name -location [list $along [expr {$die_top - $pin_length / 2}]] -pin_size [list $width $pin_length] -force_to_die_boundary
      }
      notch {
        set y [expr {$notch_bottom - $pin_length / 2}]
        place_pin -pin_name $name -layer $layer_name -location [list $along $y] -pin_size [list $width $pin_length]
      }
    }
    incr index
  }
  puts [format "Pins: %4d on the %s edge from %.1f to %.1f on %s" [llength $names] $edge $from $to [join $layers ", "]]
}

# Global ring, west edge
lassign $::env(GLOBAL_WEST_PINS) west_bottom west_top
set west_middle [expr {($west_bottom + $west_top) / 2.0}]
place_along [ports_like gr_eb_in_*] west $west_bottom $west_middle {M4 M6}
place_along [ports_like gr_wb_out_*] west $west_middle $west_top {M4 M6}

# Global ring, east edge below the notch
lassign $::env(GLOBAL_EAST_PINS) east_bottom east_top
set east_middle [expr {($east_bottom + $east_top) / 2.0}]
place_along [ports_like gr_wb_in_*] east $east_bottom $east_middle {M4 M6}
place_along [ports_like gr_eb_out_*] east $east_middle $east_top {M4 M6}

# Cluster ring, south edge, with each lane's input and output bits side by side
lassign $::env(CLUSTER_PINS) cluster_left cluster_right
set cluster_middle [expr {($cluster_left + $cluster_right) / 2.0}]
foreach direction {cw ccw} from [list $cluster_left $cluster_middle] to [list $cluster_middle $cluster_right] {
  set names {}
  foreach input [ports_like cr_${direction}_in_*] {
    lappend names $input [string map [list _in_ _out_] $input]
  }
  place_along $names south $from $to {M5 M7}
}

# AHB-Lite, its clock and reset, and the straps, north edge beside the notch
lassign $::env(AHB_PINS) ahb_left ahb_right
set names [concat [ports_like hclk] [ports_like hresetn] [ports_like strap_*] [ports_like ahb_*]]
place_along $names north $ahb_left $ahb_right {M5 M7}

# Ring clock, shift clock and ring reset at the inner corner of the L
lassign $::env(CLOCK_PINS) clock_left clock_right
place_along {clk scan_clk rst_n} notch $clock_left $clock_right {M5 M7}

# Test ports, west edge above the global ring
lassign $::env(SCAN_PINS) scan_bottom scan_top
set names [concat [ports_like test_mode] [ports_like scan_en] [ports_like scan_in*] [ports_like scan_out*]]
place_along $names west $scan_bottom $scan_top {M4 M6}

# Check that every port has a pin
set missing [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} {
    continue
  }
  $bterm getName
}]
if {[llength $missing] > 0} {
  error "ports without a pin: [lrange $missing 0 9]"
}
puts "Pins: all [llength [$block getBTerms]] ports placed"

write_db $::env(FLOW_BUILD)/2_3_pins.odb
