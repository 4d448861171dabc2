# Standard cells swapped to SLVT

read_db $::env(DB)
set database [ord::get_db]

# Swap every second LVT standard cell that has an SLVT twin
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_L$} [$master getName] _SL twin_name]} {
    continue
  }
  incr seen
  set twin [$database findMaster $twin_name]
  if {$seen % 2 == 0 && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Swapped $swapped of $seen LVT cells to SLVT"

file mkdir [file dirname $::env(TEST_DB)]
write_db $::env(TEST_DB)
