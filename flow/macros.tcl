# Macro placement

source $::env(FLOW_BUILD)/vars.tcl
read_db $::env(FLOW_BUILD)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the instances of a master, in the order of the first index in their names
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set index 0
    regexp {\[(\d+)\]} [$inst getName] -> index
    lappend found [list $index [$inst getName] $inst]
  }
  if {[llength $found] != $count} {
    error "found [llength $found] instances of $master_name, expected $count"
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

# Place the filter banks in two rows of two facing pairs
set banks [macros_of fakeram7_256x256 8]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
lassign $::env(BANK_ARRAY_AREA) array_left array_bottom array_right array_top
set pair_width [expr {2 * $bank_width + $::env(BANK_CHANNEL)}]
set pair_gap [expr {$array_right - $array_left - 2 * $pair_width}]
foreach bank $banks slot {0 1 2 3 4 5 6 7} {
  set row [expr {$slot / 4}]
  set pair [expr {($slot % 4) / 2}]
  set side [expr {$slot % 2}]
  set x [expr {$array_left + $pair * ($pair_width + $pair_gap) + $side * ($bank_width + $::env(BANK_CHANNEL))}]
  set y [expr {$array_bottom + $row * ($bank_height + $::env(BANK_ROW_SPACING))}]
  set orientation [expr {$side == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
}

# Stack the inbound buffer SRAMs in a column facing the hub logic
set buffers [macros_of fakeregfile_64x64 4]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
lassign $::env(BUFFER_COLUMN_AREA) column_left column_bottom column_right column_top
set buffer_gap [expr {($column_top - $column_bottom - 4 * $buffer_height) / 3}]
foreach buffer $buffers slot {0 1 2 3} {
  set y [expr {$column_bottom + $slot * ($buffer_height + $buffer_gap)}]
  place_macro -macro_name [$buffer getName] -location [list $column_left $y] -orientation R0
}

# Check that every macro is legal
lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top
set core [$block getCoreArea]
set macros [concat $banks $buffers]
set faults 0
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Macros: $name lies outside the core"
    incr faults
  }
  if {[$box xMax] > $notch_left * $dbu && [$box yMax] > $notch_bottom * $dbu} {
    puts "Macros: $name reaches into the notch"
    incr faults
  }
  if {![$macro isFixed]} {
    puts "Macros: $name is not fixed"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin]
        || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    puts "Macros: $name overlaps [$other getName]"
    incr faults
  }
}
if {$faults > 0} {
  error "$faults illegal macro placements"
}
puts "Macros: [llength $macros] macros placed legally"

# Remove the rows under the macros and their halos
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

write_db $::env(FLOW_BUILD)/2_2_macros.odb
