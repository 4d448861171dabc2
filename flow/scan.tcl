# Scan chain stitching

# Return the clock port that reaches a net, through clock gates, buffers and the root multiplexers
proc clock_port_of {net} {
  global clock_port_cache
  set name [$net getName]
  if {[info exists clock_port_cache($name)]} {
    return $clock_port_cache($name)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk hclk}} {
      set found [$bterm getName]
    }
  }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]

      # Follow a clock gate through its clock pin only, since its enable is data
      if {[string match ICG* $master_name]} {
        set found [clock_port_of [[$inst findITerm CLK] getNet]]
        break
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set found [clock_port_of [$input getNet]]
          if {$found ne ""} {
            break
          }
        }
      }
    }
  }
  set clock_port_cache($name) $found
  return $found
}

# Order flops along a snake of horizontal bands, west to east and back
proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $flop]
  }
  set sorted [lsort -integer -index 1 $keyed]
  # Sort by band last, since lsort keeps the order of equal keys
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Join the flops of one chain from scan_in[index] to scan_out[index]
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]

  # Remove the tie cell that holds the output low in the RTL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }

  # Drive the chain from a buffer at the scan input pin
  # Repair buffered only the inputs with long wires, and sign-off wants every input port to meet a buffer first.
  set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$index]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $previous
  $buffer setLocation [$pin_box xMax] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$flop getName] already has a scan input"
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_[llength [$block getNets]]]
      [$flop findITerm QN] connect $previous
    }
  }

  # Drive the scan output from the last flop through a buffer, since its QN also drives functional logic
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch the scan flops into 15 ring chains of equal length and one AHB chain
proc stitch_scan_chains {ring_chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ring {}
  set ahb {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    switch [clock_port_of [[$inst findITerm CLK] getNet]] {
      clk {lappend ring $inst}
      hclk {lappend ahb $inst}
      default {error "no clock port found for [$inst getName]"}
    }
  }

  # Cut the ring flops into slices of equal count from west to east
  set keyed [lmap flop $ring {list [lindex [$flop getLocation] 0] $flop}]
  set ring [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set count [llength $ring]
  set band [expr {10 * $dbu}]
  for {set chain 0} {$chain < $ring_chains} {incr chain} {
    set first [expr {$chain * $count / $ring_chains}]
    set last [expr {($chain + 1) * $count / $ring_chains - 1}]
    set flops [snake_order [lrange $ring $first $last] $band]
    stitch_chain $chain $flops
    puts "Scan: chain $chain holds [llength $flops] ring flops"
  }
  stitch_chain $ring_chains [snake_order $ahb $band]
  puts "Scan: chain $ring_chains holds [llength $ahb] AHB flops"
}
