# B0 start with an SRAM moved and cells shifted

read_db $::env(DB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# Move one SRAM up by a row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [$site getHeight]}]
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

file mkdir [file dirname $::env(TEST_DB)]
write_db $::env(TEST_DB)
