# Clock tree

set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]
set_thread_count 4

# Report progress with the time taken so far
proc progress {text} {
  puts [format "Clock tree (%4d s): %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the slow libraries and the placed database
source $project/flow/libraries.tcl
read_libraries SS
read_db $::env(PLACED_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read [$block getName] from $::env(PLACED_DB)"

# Read the constraints with the scan enable free, as the flow does from the tree on
source $project/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source $project/constraints/flow_scan.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Return the centre of an instance in database units
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the net on the output pin of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Return the input pins on a net
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Create a placed cell centred on a point
proc add_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Put a buffer in front of a list of input pins, which leave their net for the buffer's own
proc add_buffer {master_name name x y pins} {
  set buffer [add_cell $master_name $name $x $y]

  # give the net a name of its own, since a Verilog netlist cannot hold a net and an instance of one name
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Follow a clock port through its mux cells to the net that fans out to the registers
proc clock_root {port} {
  set net [[$::block findBTerm $port] getNet]
  set cells {}
  while {[llength [loads $net]] == 1} {
    lappend cells [[lindex [loads $net] 0] getInst]
    set net [output_net [lindex $cells end]]
  }
  return [list $cells $net]
}

# Move the ring clock mux to the clk pin
# Every cell of the clk tree is SLVT, which takes about a sixth off each stage for a few hundred cells of the SLVT
# share.
lassign [clock_root clk] mux_cells root_net
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach inst $mux_cells {
  $inst swapMaster [$db findMaster [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  set master [$inst getMaster]
  $inst setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight]}]
}
progress "moved [llength $mux_cells] mux cells to the clk pin, root net [$root_net getName] with\
  [llength [loads $root_net]] loads"

# Sort the loads of the root into clock gates, SRAM clock pins and flops
set gates {}
set sram_pins {}
set flops {}
foreach iterm [loads $root_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend flops [list $iterm {*}[center $inst]]
  }
}
progress "found [llength $gates] clock gates, [llength $sram_pins] SRAM clock pins and [llength $flops] ungated flops"

# Split a list of {pin x y} items at the median of its wider side until no group holds more than limit
proc split_group {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set middle [expr {[llength $items] / 2}]
  return [concat [split_group [lrange $items 0 [expr {$middle - 1}]] $limit] \
    [split_group [lrange $items $middle end] $limit]]
}

# Group items by squares of a size, and split a crowded square
proc group_items {items size limit} {
  set squares {}
  foreach item $items {
    lassign $item pin x y
    dict lappend squares [list [expr {$x / int($size * $::dbu)}] [expr {$y / int($size * $::dbu)}]] $item
  }
  set groups {}
  dict for {square members} $squares {
    lappend groups {*}[split_group $members $limit]
  }
  return $groups
}

# Drive each group of items from one buffer at its centre, and return the buffers as the items of the next level
proc drive_groups {groups master prefix} {
  set next {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [add_buffer $master ${prefix}_[incr index] $x $y [lmap item $group {lindex $item 0}]]
    lappend next [list [$buffer findITerm A] $x $y]
  }
  return $next
}

# Estimate the load of a list of {pin x y} flop items from their pins and a Steiner length
proc flop_load {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  set wire [expr {0.75 * sqrt([llength $items] * $width * $height) + ($width + $height) / 2}]
  return [expr {0.46 * [llength $items] + 0.17 * $wire}]
}

# Split a list of {pin x y} items in two across its wider side, at the cut where the larger estimated load is least
proc split_even {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set best {}
  set best_load 0
  for {set cut 1} {$cut < [llength $items]} {incr cut} {
    set parts [list [lrange $items 0 [expr {$cut - 1}]] [lrange $items $cut end]]
    set load [tcl::mathfunc::max [flop_load [lindex $parts 0]] [flop_load [lindex $parts 1]]]
    if {$best eq "" || $load < $best_load} {
      set best $parts
      set best_load $load
    }
  }
  return $best
}

# Estimate the load of a list of {pin x y} tap units from their clock pins and a Steiner length
proc unit_load {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  set wire [expr {0.75 * sqrt([llength $items] * $width * $height) + ($width + $height) / 2}]
  set pins 0.0
  foreach item $items {
    set pins [expr {$pins + ([string match ICGx8DC* [[[[lindex $item 0] getInst] getMaster] getName]] ? 5.9 : 2.3)}]
  }
  return [expr {$pins + 0.17 * $wire}]
}

# Split a list of tap units in two at the best cut until each part's estimated load is at most limit
proc split_units {items limit} {
  if {[llength $items] < 2 || [unit_load $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set best {}
  set best_load 0
  for {set cut 1} {$cut < [llength $items]} {incr cut} {
    set parts [list [lrange $items 0 [expr {$cut - 1}]] [lrange $items $cut end]]
    set load [tcl::mathfunc::max [unit_load [lindex $parts 0]] [unit_load [lindex $parts 1]]]
    if {$best eq "" || $load < $best_load} {
      set best $parts
      set best_load $load
    }
  }
  set parts {}
  foreach half $best {
    lappend parts {*}[split_units $half $limit]
  }
  return $parts
}

# Split a list of {pin x y} items in two at the best cut until each part's estimated load is at most limit
proc split_load {items limit} {
  if {[llength $items] < 2 || [flop_load $items] <= $limit} {
    return [list $items]
  }
  set parts {}
  foreach half [split_even $items] {
    lappend parts {*}[split_load $half $limit]
  }
  return $parts
}

# Gated nets
# Every gate is cloned once for each part of its flops and drives its part without a buffer. A gate and its buffer
# took 80 ps at SS against about 30 ps for the gate alone, and the wide nets lose their extra stage. The flops are
# grouped by squares of 40 um and cut where the estimated loads come closest until no part exceeds 24 fF, which an
# ICGx8DC drives in less than the delay of a leaf buffer on 32 flops. Parts of up to 33 fF left 169 flop clock pins
# over 60 ps of slew at SS on global-route parasitics, where the leaf nets run on M2 and M3, and parts of up to 28 fF
# left 10 pins below staging gates over 60 ps at TT in sign-off of run a18's final database. The clones share the enable
# and scan enable nets of their gate, so the enable of a widely spread net now reaches every part.
set gated_flops {}
set units {}
set clone_count 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set pins [loads $net]
  set items [lmap iterm $pins {list $iterm {*}[center [$iterm getInst]]}]
  dict set gated_flops $gate $pins
  set parts {}
  foreach square [group_items $items 40 [llength $items]] {
    lappend parts {*}[split_load $square 24]
  }

  # keep the first part on the gate and give each other part a clone on a net of its own
  # A part of 12 fF or less gets an ICGx4, whose small clock pin unloads the tap and whose delay on that load matches
  # the ICGx8DC on a full part.
  set index 0
  foreach part $parts {
    set gate_master [$db findMaster [expr {[flop_load $part] > 12 ? "ICGx8DC_ASAP7_75t_SL" : "ICGx4_ASAP7_75t_SL"}]]
    if {$index == 0} {
      set inst $gate
      $inst swapMaster $gate_master
    } else {
      set inst [odb::dbInst_create $block $gate_master [$gate getName]_part$index]
      foreach terminal {ENA SE} {
        [$inst findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
      }
      set part_net [odb::dbNet_create $block [$gate getName]_part${index}_out]
      $part_net setSigType CLOCK
      [$inst findITerm GCLK] connect $part_net
      foreach item $part {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $part_net
      }
      incr clone_count
    }
    incr index

    # place it at the median of its flops
    set xs [lsort -integer [lmap item $part {lindex $item 1}]]
    set ys [lsort -integer [lmap item $part {lindex $item 2}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    $inst setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend units [list [$inst findITerm CLK] $x $y]
  }
}
progress "placed [dict size $gated_flops] clock gates and $clone_count clones at their flops"

# Leaf buffers
# Each drives up to 32 ungated flops within a square of 20 um and hangs on a tap, one stage like a gate.
set leaves [drive_groups [group_items $flops 20 32] BUFx16f_ASAP7_75t_SL clkleaf]
lappend units {*}$leaves
progress "drove [llength $flops] ungated flops from [llength $leaves] leaf buffers"

# SRAM clock pins
# Each gets a buffer beside the pin, which hangs on a tap like a leaf buffer.
set index 0
foreach iterm $sram_pins {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # step out of the macro from its nearest edge
  set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] [expr {$y - [$macro yMin]}] \
    [expr {[$macro yMax] - $y}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set step [expr {3 * $dbu}]
  switch $side {
    0 { set x [expr {[$macro xMin] - $step}] }
    1 { set x [expr {[$macro xMax] + $step}] }
    2 { set y [expr {[$macro yMin] - $step}] }
    3 { set y [expr {[$macro yMax] + $step}] }
  }
  set buffer [add_buffer BUFx16f_ASAP7_75t_SL clksram_[incr index] $x $y [list $iterm]]
  lappend units [list [$buffer findITerm A] $x $y]
}
progress "buffered [llength $sram_pins] SRAM clock pins at the pin"

# Return the items inside a box
proc inside {items x0 y0 x1 y1} {
  return [lmap item $items {
    lassign $item pin x y
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 ? $item : [continue]}
  }]
}

# Trunk
# An H-tree from the centre of the core reaches every region over the same length of wire. Each node holds one
# buffer for each of its two branches, so that no buffer drives a fork of two long wires. Nodes sit at the centre,
# at the halves and at the quarters. Each of the sixteen regions of about 91 x 75 um has a buffer for every eight of
# its taps. The eighths carry no buffer, since their wires are short. The root and branch buffers are BUFx12f, which
# drive a branch of about 20 fF some 7 ps sooner at SS than a BUFx24, whose larger output stage costs more than its
# drive saves.
proc build_node {x0 y0 x1 y1 level} {
  global units
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$level == 4} {
    set region [incr ::region_count]
    set items {}
    set tap_units [inside $units $x0 $y0 $x1 $y1]
    if {[llength $tap_units]} {
      # cut the taps by load, since a gate's clock pin takes 5.9 fF against 2.3 fF for a buffer
      # Cut by count, up to 29 taps hung on one region buffer, and they saw up to 196 ps of clock slew at SS. Taps of
      # up to 90 fF left 378 gate clock pins over 60 ps at SS on global-route parasitics, and 70 fF left 26.
      set taps [drive_groups [split_units $tap_units 70] BUFx24_ASAP7_75t_SL clktap_$region]

      # drive every eight taps from a buffer at the centre of the region
      # Buffers at the centres of their taps made the branch nets longer, and the latest flop 40 ps later.
      set index 0
      foreach group [split_group $taps 8] {
        set buffer [add_buffer BUFx24_ASAP7_75t_SL clkregion_${region}_[incr index] $x $y \
          [lmap item $group {lindex $item 0}]]
        lappend items [list [$buffer findITerm A] $x $y]
      }
    }
    return $items
  }

  # split across the longer side first, then alternate
  if {$level % 2 == 0} {
    set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
  } else {
    set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
  }
  set items {}
  foreach half $halves {
    set below [build_node {*}$half [expr {$level + 1}]]
    if {$level == 3 || ![llength $below]} {
      lappend items {*}$below
      continue
    }
    set buffer [add_buffer BUFx12f_ASAP7_75t_SL clktrunk_$level\_[incr ::trunk_count] $x $y \
      [lmap item $below {lindex $item 0}]]
    lappend items [list [$buffer findITerm A] $x $y]
  }
  return $items
}
set trunk_count 0
set region_count 0
set core [$block getCoreArea]
set centre [build_node [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}] 0]
progress "[llength $units] units under taps of an H-tree of $trunk_count branch buffers"

# Root
# The root buffer sits at the pin and drives the two branch buffers at the centre of the H-tree.
set root_buffer [add_buffer BUFx12f_ASAP7_75t_SL clkroot $pin_x [expr {$pin_y - 3 * $dbu}] \
  [lmap item $centre {lindex $item 0}]]
[$root_buffer findITerm A] connect $root_net
if {[llength [loads $root_net]] != 1} {
  error "the root net keeps [llength [loads $root_net]] loads besides the root buffer"
}

# Build the hclk tree through its own mux
# The tree builder finds no net whose name has escaped brackets, so the hclk nets get plain names first.
lassign [clock_root hclk] ahb_mux_cells ahb_root_net
set tree_nets [list $ahb_root_net]
foreach iterm [loads $ahb_root_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
set ahb_flop_pins {}
foreach net $tree_nets {
  foreach iterm [loads $net] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend ahb_flop_pins [$iterm getName]
    }
  }
}
$ahb_root_net rename hclk_root
set index 0
foreach net [lrange $tree_nets 1 end] {
  $net rename hclk_gated_[incr index]
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]
progress "built the hclk tree"

# Legalize the tree before it is measured
# The H-tree's nodes over the notch move out of it, by up to 37 um on run a18's placement, which lengthens their
# branches.
detailed_placement
progress "legalized the tree"

# Balance the taps and the units
# The H-tree gives every region the same wire, but not the same load: a region buffer drives 1 to 8 taps, and a tap
# its units over wires of different length. On run a18's placement the units' inputs saw 259 to 330 ps at SS, the
# units' own stage 18 to 34 ps, and the routed tree missed skew (89 ps) and the port registers (42 ps from their
# mean). A pad buffer in front of each early tap, then in front of each early unit, brings its flops up to the
# target, the 90th percentile of the units' mean arrivals; the later units are left alone, so insertion delay is
# unchanged. Each round measures again, since a pad unloads the net that it leaves. The pads are SLVT like the rest
# of the tree, so that they scale with it between corners.
set pad_master BUFx4f_ASAP7_75t_SL
proc unit_arrival {iterm} {
  set times {}
  foreach load [loads [output_net [$iterm getInst]]] {
    set pin [sta::find_pin [$load getName]]
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc add_pad {iterm name} {
  set net [$iterm getNet]
  lassign [center [$iterm getInst]] x y
  set buffer [add_buffer $::pad_master $name $x $y [list $iterm]]
  [$buffer findITerm A] connect $net
}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no driver on [[$iterm getNet] getName]"
}
set unit_pins [lmap item $units {lindex $item 0}]
set tap_units {}
foreach iterm $unit_pins {
  dict lappend tap_units [[driver_of $iterm] findITerm A] $iterm
}
proc measure_units {} {
  estimate_parasitics -placement
  sta::delays_invalid
  set ::unit_times {}
  foreach iterm $::unit_pins {
    dict set ::unit_times $iterm [unit_arrival $iterm]
  }
  set times [lsort -real [dict values $::unit_times]]
  return [list [lindex $times 0] [lindex $times [expr {[llength $times] / 2}]] [lindex $times end]]
}
lassign [measure_units] earliest median latest
set sorted [lsort -real [dict values $unit_times]]
set pad_target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
progress [format "units' mean arrivals from %.0f to %.0f ps, median %.0f ps, target %.0f ps" $earliest $latest $median \
  $pad_target]

# Pad whatever a round finds early by more than half a pad's delay, as last measured, and return the pads' mean gain
set pad_count 0
set pad_delay 12.0
proc pad_round {kind} {
  set padded {}
  if {$kind eq "tap"} {
    dict for {tap_pin members} $::tap_units {
      set mean [expr {[tcl::mathop::+ {*}[lmap iterm $members {dict get $::unit_times $iterm}]] / [llength $members]}]
      if {$::pad_target - $mean > $::pad_delay / 2} {
        add_pad $tap_pin clkpad_[incr ::pad_count]
        lappend padded [list $members $mean]
      }
    }
  } else {
    foreach iterm $::unit_pins {
      set time [dict get $::unit_times $iterm]
      if {$::pad_target - $time > $::pad_delay / 2} {
        add_pad $iterm clkpad_[incr ::pad_count]
        lappend padded [list [list $iterm] $time]
      }
    }
  }
  if {![llength $padded]} {
    return 0
  }
  lassign [measure_units] earliest median latest
  set gain 0.0
  foreach item $padded {
    lassign $item members before
    set after [expr {[tcl::mathop::+ {*}[lmap iterm $members {dict get $::unit_times $iterm}]] / [llength $members]}]
    set gain [expr {$gain + $after - $before}]
  }
  set gain [expr {$gain / [llength $padded]}]
  if {$gain > 4.0} {
    set ::pad_delay $gain
  }
  progress [format "padded %d %ss, %.1f ps each: units from %.0f to %.0f ps, median %.0f ps" [llength $padded] $kind \
    $gain $earliest $latest $median]
  return [llength $padded]
}
foreach kind {tap tap tap tap unit unit unit unit} {
  pad_round $kind
}
progress "balanced the tree with $pad_count pad buffers"
detailed_placement
lassign [measure_units] earliest median latest
progress [format "legalized the pads: units from %.0f to %.0f ps, median %.0f ps" $earliest $latest $median]

# Shift clock
# The shift clock's gate with the test mode feeds both clock muxes. Placed by the data flow and buffered by design
# repair, it left 434 ps of slew at the AHB mux, and in shift mode the AHB flops came 220 ps after the ring flops
# (hold -135 ps at SS in run a3). The gate moves to the scan_clk pin beside the ring mux, and a buffer chain takes
# its output to the AHB mux.
proc strip_buffers {net} {
  set removed 0
  while {1} {
    set buffers [lsearch -all -inline -glob [lmap iterm [loads $net] {[[$iterm getInst] getMaster] getName}] BUF*]
    if {$buffers eq {}} {
      return $removed
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set after [output_net $inst]
      foreach load [loads $after] {
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $after
      incr removed
    }
  }
}
set scan_net [[$block findBTerm scan_clk] getNet]
set removed [strip_buffers $scan_net]
if {[llength [loads $scan_net]] != 1} {
  error "scan_clk reaches [llength [loads $scan_net]] cells, expected its gate with the test mode"
}
set shift_gate [[lindex [loads $scan_net] 0] getInst]
set shift_net [output_net $shift_gate]
incr removed [strip_buffers $shift_net]
set ring_mux [lindex $mux_cells end]
set ahb_mux [lindex $ahb_mux_cells end]
set shift_loads [lmap iterm [loads $shift_net] {[$iterm getInst] getName}]
if {[lsort $shift_loads] ne [lsort [list [$ring_mux getName] [$ahb_mux getName]]]} {
  error "the shift clock gate drives $shift_loads, expected the two clock muxes"
}
$shift_gate swapMaster [$db findMaster [regsub {_ASAP7_75t_L$} [[$shift_gate getMaster] getName] _ASAP7_75t_SL]]
set scan_box [[$block findBTerm scan_clk] getBBox]
set scan_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]
set scan_y [expr {([$scan_box yMin] + [$scan_box yMax]) / 2}]
$shift_gate setLocation [expr {$scan_x - [[$shift_gate getMaster] getWidth] / 2}] \
  [expr {$scan_y - 2 * [[$shift_gate getMaster] getHeight]}]
$shift_gate setPlacementStatus PLACED

# Lay the chain to the AHB mux along an L, west first to stay out of the notch, one strong buffer every 40 um
lassign [center $ahb_mux] ahb_x ahb_y
foreach iterm [loads $shift_net] {
  if {[$iterm getInst] eq $ahb_mux} {
    set ahb_pin $iterm
  }
}
set length [expr {abs($ahb_x - $scan_x) + abs($ahb_y - $scan_y)}]
set stages [expr {max(1, int(ceil($length / (40.0 * $dbu))))}]
set target $ahb_pin
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set along [expr {$length * ($stage - 0.5) / $stages}]
  set leg [expr {abs($ahb_x - $scan_x)}]
  if {$along <= $leg} {
    set x [expr {int($scan_x + ($ahb_x > $scan_x ? $along : -$along))}]
    set y $scan_y
  } else {
    set x $ahb_x
    set y [expr {int($scan_y + ($ahb_y > $scan_y ? 1 : -1) * ($along - $leg))}]
  }
  set buffer [add_buffer BUFx12f_ASAP7_75t_SL shift_clock_chain_$stage $x $y [list $target]]
  [$buffer findITerm A] connect $shift_net
  set target [$buffer findITerm A]
}
progress "moved the shift clock gate to the scan_clk pin, removed $removed buffers, and drove the AHB mux through\
  $stages buffers over [format %.0f [expr {$length / double($dbu)}]] um"

# Balance the AHB tree against the ring tree in shift mode
# Both trees take scan_clk in shift mode, and the AHB tree is much the shorter. Buffers after the AHB mux bring the
# mean arrival of its flops up to that of the ring flops, so that paths between the two domains need no hold repair in
# shift mode. The same buffers delay hclk in functional mode, where its 2 ns port budgets leave room.
create_clock -name shift_balance -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]
proc mean_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [sta::find_pin $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $names]}]
}
set ring_sample [lmap item [lrange $flops 0 499] {[lindex $item 0] getName}]
proc add_balance_buffers {count} {
  for {set index 0} {$index < $count} {incr index} {
    set mux_net [output_net $::ahb_mux]
    set step [incr ::balance_step]
    lassign [center $::ahb_mux] x y
    set buffer [add_buffer BUFx12f_ASAP7_75t_SL shift_balance_$step $x [expr {$y - $step * 270}] [loads $mux_net]]
    [$buffer findITerm A] connect $mux_net
  }
  estimate_parasitics -placement
  return [list [mean_arrival $::ahb_flop_pins] [mean_arrival $::ring_sample]]
}

# Measure the second buffer of the chain, since the first also unloads the mux, add as many as the gap needs, then
# step by one until the AHB flops are within 10 ps
set balance_step 0
lassign [add_balance_buffers 1] first_arrival ring_arrival
lassign [add_balance_buffers 1] ahb_arrival ring_arrival
set per_buffer [expr {max($ahb_arrival - $first_arrival, 5.0)}]
set more [expr {int(($ring_arrival - $ahb_arrival - 10) / $per_buffer)}]
if {$more > 0} {
  lassign [add_balance_buffers [expr {min($more, 30)}]] ahb_arrival ring_arrival
}
while {$ahb_arrival < $ring_arrival - 10 && $balance_step < 40} {
  lassign [add_balance_buffers 1] ahb_arrival ring_arrival
}
set step $balance_step
if {$ahb_arrival < $ring_arrival - 10} {
  error [format "AHB flops still %.0f ps before the ring flops in shift mode after %d buffers" \
    [expr {$ring_arrival - $ahb_arrival}] $step]
}
set_case_analysis 0 [get_ports test_mode]
progress [format "added %d buffers after the AHB mux: shift mode mean arrival %.0f ps at the AHB flops and %.0f ps at\
  500 ring flops" $step $ahb_arrival $ring_arrival]

# Legalize the tree's last buffers
detailed_placement
check_placement
estimate_parasitics -placement
progress "legalized the AHB tree's balance buffers"

write_db $::env(TREE_DB)
progress "wrote $::env(TREE_DB)"

# Return the clock arrival at a pin, midway between early and late
proc arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Report the arrival of each pin class
set gated_pins {}
dict for {gate pins} $gated_flops {
  lappend gated_pins {*}$pins
}
set gate_pins [lmap gate $gates {$gate findITerm CLK}]
foreach {name pins} [list ungated [lmap item $flops {lindex $item 0}] gated $gated_pins "clock gate" $gate_pins \
  SRAM $sram_pins] {
  set times {}
  set unclocked 0
  foreach iterm $pins {
    set time [arrival $iterm]
    if {abs($time) < 1e6} {
      lappend times $time
    } else {
      incr unclocked
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  progress [format "%s pins: %d from %.0f to %.0f ps, mean %.0f ps, %d without a clock arrival" $name [llength $pins] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $unclocked]
}
