# B0 start with an SRAM moved and cells shifted

read_db $::env(DB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# Move one SRAM up by a row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [$site getHeight]}]
    $inst setPlacementStatus LOCKED
    puts "Moved [$inst getName]"
    break
  }
}

# Shift 2,501 standard cells by one site, which is one more than the ECO may change
set shifted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  if {[incr shifted] == 2501} {
    break
  }
}
puts "Shifted $shifted cells by one site"

# Hang a shifted register on the clock leaf of another register
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [set clock [$inst findITerm CLK]] ne "NULL" && [$clock getNet] ne "NULL"} {
    lappend registers $inst
  }
}
set first [lindex $registers 0]
foreach other $registers {
  set leaf [[$other findITerm CLK] getNet]
  if {$leaf ne [[$first findITerm CLK] getNet]} {
    break
  }
}
lassign [$first getLocation] x y
$first setLocation [expr {$x + [$site getWidth]}] $y
[$first findITerm CLK] disconnect
[$first findITerm CLK] connect $leaf
puts "Moved [$first getName] onto the clock leaf [$leaf getName]"

file mkdir [file dirname $::env(TEST_DB)]
write_db $::env(TEST_DB)
