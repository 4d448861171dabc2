# Crowded gated leaf and late port register

read_db $::env(DB)
set block [ord::get_db_block]
set database [ord::get_db]

# Return whether an instance is a flop, by its clock pin
proc is_flop {instance} {
  if {[string match ICG* [[$instance getMaster] getName]]} {
    return 0
  }
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Return the clock pin of a flop
proc clock_pin {instance} {
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
}

# Find the gated leaf net with the most flops
set target ""
set target_flops {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set flops {}
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_flop $instance]} {
        lappend flops $instance
      } elseif {[string match BUF* [[$instance getMaster] getName]]} {
        lappend nets [[$instance findITerm Y] getNet]
      }
    }
    if {[llength $flops] > [llength $target_flops]} {
      set target $net
      set target_flops $flops
    }
  }
}
puts "Leaf [$target getName] has [llength $target_flops] flops"

# Move the nearest flops of other nets onto it until it has 65
lassign [[lindex $target_flops 0] getLocation] target_x target_y
set candidates {}
foreach instance [$block getInsts] {
  if {[is_flop $instance] && [[clock_pin $instance] getNet] ne $target} {
    lassign [$instance getLocation] x y
    lappend candidates [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $instance]
  }
}
foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {64 - [llength $target_flops]}]] {
  set iterm [clock_pin [lindex $candidate 1]]
  $iterm disconnect
  $iterm connect $target
}
puts "Leaf [$target getName] now has 65 flops"

# Find the flop behind the first eastbound request input, through its port buffer
set net [[$block findBTerm {gr_eb_in_req[0]}] getNet]
set port_flop ""
while {$port_flop eq ""} {
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isInputSignal] && [is_flop $instance]} {
      set port_flop $instance
    } elseif {[$iterm isInputSignal]} {
      set net [[$instance findITerm Y] getNet]
    }
  }
}

# Delay its clock by a chain of eight delay cells placed at the flop
set chain_master [$database findMaster HB4xp67_ASAP7_75t_L]
set iterm [clock_pin $port_flop]
set net [$iterm getNet]
$iterm disconnect
lassign [$port_flop getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create $block $chain_master clock_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$stage]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
}
$iterm connect $net
# Print the name as the timer gives it, without the database's escapes
puts "Delayed the clock of [string map {\\ {}} [$port_flop getName]]"

file mkdir [file dirname $::env(TEST_DB)]
write_db $::env(TEST_DB)
