# Clock tree check

set project [file dirname [file dirname [file normalize [info script]]]]
set corner [string toupper $::env(CORNER)]
set suffix [string tolower $corner]
set start [clock seconds]
puts "Checking the clk tree of $::env(DB) at $corner"

# Report progress with the time taken so far
proc progress {text} {
  puts [format "(%4d s) %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the project's open items
set pending_file $project/signoff/pending
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}
set open_items {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend open_items [lindex [split [string trim $line]] 0]
    }
  }
  close $stream
}

# Print an item as ok, FAIL or OPEN, and count it
set passed 0
set failed 0
set opened {}
proc judge {ok text key} {
  if {$ok} {
    puts "ok    $text"
    incr ::passed
  } elseif {$key in $::open_items} {
    puts "OPEN  $text (listed in signoff/pending as $key)"
    lappend ::opened $key
  } else {
    puts "FAIL  $text"
    incr ::failed
  }
}

# Read the database and the libraries of the corner
read_db $::env(DB)
source $project/flow/libraries.tcl
read_libraries ${corner}
progress "read the database and the $corner libraries"

# Read the functional constraints with the tree built
set ::clock_tree_built 1
source $project/constraints/func.sdc
set_propagated_clock [all_clocks]
progress "read the functional constraints"

# Read the corner's parasitics, or estimate them from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  progress "read the parasitics from $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  progress "estimated the parasitics from placement, clock wires as M5, since no SPEF was given"
}

# Collect the register clock pins of clk, clock gates left out
set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![string match ICG* [[[$pin instance] cell] name]]} {
    lappend register_pins $pin
  }
}

# Add every clock pin of the SRAMs, since the timer counts only some of them as registers
set sram_count 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $macro] {
    if {![get_property $pin is_clock]} {
      continue
    }
    incr sram_count
    if {$pin ni $register_pins} {
      lappend register_pins $pin
    }
  }
}
progress "found [llength $register_pins] register clock pins of clk, $sram_count of them on SRAMs"

# Take each rising arrival midway between early and late
# The SDC derates early and late alike by 5%, so the midpoint is the arrival without derate.
set arrivals {}
set late_latest 0
set early_earliest 1e9
foreach pin $register_pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrivals $pin [expr {($early + $late) / 2.0}]
  set late_latest [expr {max($late_latest, $late)}]
  set early_earliest [expr {min($early_earliest, $early)}]
}
set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
progress "timed the clock arrivals"

# Show the SRAMs' range apart from the flops'
set flop_times {}
set sram_times {}
dict for {pin arrival} $arrivals {
  if {[string match fake* [[[$pin instance] cell] name]]} {
    lappend sram_times $arrival
  } else {
    lappend flop_times $arrival
  }
}
puts [format "      flops from %.0f to %.0f ps, SRAM clock pins from %.0f to %.0f ps" \
  [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] \
  [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]

# Judge insertion delay and skew
judge [expr {$latest <= 350}] [format "insertion delay %.0f ps at %s, limit 350 ps (latest %s)" \
  $latest $corner [get_full_name $latest_pin]] clock_tree_insertion_$suffix
judge [expr {$latest - $earliest <= 80}] [format "skew %.0f ps at %s, limit 80 ps (from %.0f ps at %s to the latest %s)" \
  [expr {$latest - $earliest}] $corner $earliest [get_full_name $earliest_pin] [get_full_name $latest_pin]] \
  clock_tree_skew_$suffix
puts [format "      with the 5%% derates, latest late arrival %.0f ps and earliest early arrival %.0f ps" \
  $late_latest $early_earliest]

# Find the flops that capture from or launch to a ring port
set port_instances {}
set ring_inputs [get_ports -filter "direction == input" {gr_* cr_*}]
set ring_outputs [get_ports -filter "direction == output" {gr_* cr_*}]
foreach pin [get_fanout -from $ring_inputs -endpoints_only -flat] {
  dict set port_instances [$pin instance] 1
}
foreach pin [get_fanin -to $ring_outputs -startpoints_only -flat] {
  dict set port_instances [$pin instance] 1
}
set port_arrivals {}
dict for {pin arrival} $arrivals {
  if {[dict exists $port_instances [$pin instance]]} {
    dict set port_arrivals $pin $arrival
  }
}
progress "found [dict size $port_arrivals] port registers on [llength $ring_inputs] ring inputs and\
  [llength $ring_outputs] ring outputs"

# Judge the port registers against their mean arrival
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
set all_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set worst_offset 0
set worst_pin ""
dict for {pin arrival} $port_arrivals {
  if {abs($arrival - $port_mean) >= abs($worst_offset)} {
    set worst_offset [expr {$arrival - $port_mean}]
    set worst_pin $pin
  }
}
judge [expr {abs($worst_offset) <= 30}] [format "%d port registers within %.0f ps of their mean arrival %.0f ps at %s,\
  limit 30 ps (%s)" [dict size $port_arrivals] [expr {abs($worst_offset)}] $port_mean $corner \
  [get_full_name $worst_pin]] clock_tree_port_registers_$suffix
set port_times [dict values $port_arrivals]
set port_early 0
set port_late 0
foreach arrival $port_times {
  if {$arrival < $port_mean - 30} { incr port_early }
  if {$arrival > $port_mean + 30} { incr port_late }
}
puts [format "      port registers from %.0f to %.0f ps; %d more than 30 ps early and %d more than 30 ps late;\
  the worst is %+.0f ps from the mean" [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] \
  $port_early $port_late $worst_offset]
puts [format "      the mean arrival over all %d register clock pins is %.0f ps" [dict size $arrivals] $all_mean]

# Mark every register and every buffer or inverter of the database
set registers {}
foreach instance [all_registers -cells] {
  if {![string match ICG* [[$instance cell] name]]} {
    dict set registers [[sta::sta_to_db_inst $instance] getId] 1
  }
}
set buffers {}
foreach library_cell [get_lib_cells */*] {
  if {[$library_cell is_buffer] || [$library_cell is_inverter]} {
    dict set buffers [get_name $library_cell] 1
  }
}

# Count the flops on each net that a clock gate drives, directly or through buffers
set gates {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]]} {
    lappend gates $instance
  }
}
set leaf_count 0
set largest 0
set largest_net ""
set crowded {}
foreach gate $gates {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      if {[dict exists $registers [$instance getId]]} {
        incr flops
      } elseif {[dict exists $buffers [[$instance getMaster] getName]]} {
        lappend nets [[$instance findITerm Y] getNet]
      }
    }
    incr leaf_count
    if {$flops > $largest} {
      set largest $flops
      set largest_net [$net getName]
    }
    if {$flops > 64} {
      lappend crowded [$net getName]
    }
  }
}
judge [expr {![llength $crowded]}] "[llength $crowded] of $leaf_count nets below [llength $gates] clock gates drive\
  more than 64 flops, the most $largest on $largest_net" clock_tree_gated_leaves
progress "counted the flops below the clock gates"

# Show the timer's own skew report for reference
# Its -clocks option fails in this OpenROAD build, so hclk is reported too.
progress "reporting the timer's own skew for reference, which takes a few minutes"
report_clock_skew
progress "reported the timer's skew"

if {[llength $opened]} {
  puts "open items: [join $opened {, }]"
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
