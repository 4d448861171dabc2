# Closing ECO, last round: threshold-voltage swaps for setup and slew on the routed wires, with no wire changed
#
# An LVT cell and its SLVT twin share their layout, so a swap between them keeps every pin shape and every wire, and
# sign-off's parasitics stay those of the database. This round reads the routed and finished database with sign-off's
# SS and FF parasitics in functional mode, swaps every gate on the worst path to each endpoint near failing to SLVT,
# lets the resizer swap more cells on the failing setup paths to SLVT (and nothing else), swaps the registers of the
# paths still failing and the drivers of nets over the slew limit to SLVT, and swaps back each cell that lies on a
# hold path that then fails at either corner. It stops if any instance changed in any other way than its threshold
# voltage, and lists the swaps for flow/eco_swap_apply.py.

set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]
set step swap
source $project/flow/eco_procs.tcl
source $project/flow/swap_procs.tcl
open_swap_session $project/constraints/func.sdc
summary "before"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_record $inst]
}

# Bulk swaps: every LVT gate on the worst setup path to each endpoint within 20 ps of failing at SS takes its SLVT
# twin at once, worst endpoint first, while SLVT stays within 30% of the standard cells (the limit is 35%)
# The resizer's passes below pick a few cells a path: they took run rtl-eco4-a18 from -115 ps to -29.6 ps on 229
# endpoints, while run a19's global route left 1,822 endpoints failing (-70 ps, -34.7 ns in all) and the flow had put
# about 6% of the cells in SLVT.
# Count the standard cells and the SLVT ones among them, as make check-cells does
proc standard_cell_counts {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || \
      [string match ENDCAP* [$master getType]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}
proc swap_near_critical {margin share} {
  lassign [standard_cell_counts] cells slvt
  set room [expr {int($share * $cells) - $slvt}]
  set names {}
  set endpoints 0
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set path_names {}
    foreach point [get_property $end points] {
      # a port has no instance pin
      if {[catch {sta::sta_to_db_pin [get_property $point pin]} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || \
        ![string match *_ASAP7_75t_L [$master getName]] || [dict exists $names [$inst getName]]} {
        continue
      }
      dict set path_names [$inst getName] 1
    }
    if {[dict size $names] + [dict size $path_names] > $room} {
      progress "the bulk swaps stop at endpoint $endpoints, with SLVT at [format %.0f [expr {100 * $share}]]% of\
        $cells standard cells"
      break
    }
    set names [dict merge $names $path_names]
    incr endpoints
  }
  progress "bulk swaps: [dict size $names] gates on the worst paths to $endpoints endpoints within $margin ps"
  return [swap_to_slvt [dict keys $names]]
}
set bulk_swaps [swap_near_critical 20 0.30]
read_signoff_parasitics
summary "after $bulk_swaps bulk swaps"

# Repeat the pass while it reduces the failing endpoints, at most four times
# The resizer times a swapped cell's nets on estimates until sign-off's parasitics are read again, so a pass that
# ends within its margin can still leave endpoints failing on them.
# The resizer's other moves are switched off, and a cell that it still sizes to another footprint gets its own
# master back: in run rtl-eco2-a18, -sequence vt_swap alone sized 26 cells up and swapped pins on 4 in its fourth
# pass, and sizing changes a cell's layout under its wires.
set_dont_use $::env(DONT_USE_CELLS)
proc undo_resizes {} {
  set undone 0
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      continue
    }
    set old [lindex [dict get $::before [$inst getName]] 0]
    set now [[$inst getMaster] getName]
    if {[footprint $now] ne [footprint $old]} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr undone
    }
  }
  return $undone
}
set failing [sta::endpoint_violation_count max]
for {set pass 1} {$pass <= 4 && [sta::worst_slack -corner slow -max] < 0} {incr pass} {
  repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
  progress "pass $pass: [undo_resizes] cells sized to another footprint got their own master back"
  read_signoff_parasitics
  summary "after setup pass $pass of the swaps, with sign-off's parasitics read again"
  set now [sta::endpoint_violation_count max]
  if {$now >= $failing && $pass > 1} {
    break
  }
  set failing $now
}

# Registers: the don't-use list keeps the scan flops out of the resizer's cells, so it leaves the LVT registers at both
# ends of a failing path as they are; the launch and capture register of each path still failing at SS take their
# SLVT twin here, with the same layout. The hold step below swaps back each one that then lies on a failing hold path.
proc swap_path_registers {} {
  set names {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0] {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set names [$inst getName] 1
      }
    }
  }
  return [swap_to_slvt [dict keys $names]]
}
set register_swaps [swap_path_registers]
read_signoff_parasitics
progress "$register_swaps launch and capture registers of failing setup paths swapped to SLVT"
summary "after the register swaps"

# Slew: swap the driver of each signal net with a pin over its slew limit at either corner to its SLVT twin
# Sign-off read 173 pins over the limit at SS on route-a13's routed database (run pre-a13); a stronger driver of the
# same layout shortens the transition on the same wires. Clock nets are left alone, so that the tree keeps its delays.
proc slew_violators {} {
  set pins {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        dict set pins $pin 1
      }
    }
  }
  return [dict keys $pins]
}
proc swap_slew_drivers {} {
  set drivers {}
  foreach pin [slew_violators] {
    # the report gives STA's names; a port has no instance pin, and its net no driving cell to swap
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  return [swap_to_slvt [dict keys $drivers]]
}
set slew_swaps [swap_slew_drivers]
read_signoff_parasitics
progress "$slew_swaps drivers of nets over the slew limit swapped to SLVT"
summary "after the slew swaps"

# Check that only threshold voltages changed, and list the swapped cells
proc swapped_cells {} {
  set swapped {}
  set now_names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set now_names $name 1
    if {![dict exists $::before $name]} {
      error "the swap round added $name"
    }
    set old [dict get $::before $name]
    set now [instance_record $inst]
    if {[lrange $now 1 end] ne [lrange $old 1 end] || [footprint [lindex $now 0]] ne [footprint [lindex $old 0]]} {
      error "the swap round changed $name from $old to $now"
    }
    if {[lindex $now 0] ne [lindex $old 0]} {
      dict set swapped $name [lindex $old 0]
    }
  }
  if {[dict size $now_names] != [dict size $::before]} {
    error "the swap round removed instances"
  }
  return $swapped
}
set swapped [swapped_cells]
progress "[dict size $swapped] cells swapped to another threshold voltage"

# Swap back each swapped cell with a pin on a failing hold path, at either corner, until none is left
# A pin's minimum slack is that of the worst hold path through it, so a cell on a failing hold path has a pin below 0.
set kept [swap_back_on_hold $swapped]
set restored [expr {[dict size $swapped] - [dict size $kept]}]
set swapped $kept
summary "after the swaps, $restored swapped back for hold"
progress "[dict size $swapped] cells keep their new threshold voltage"

# List the swaps, which flow/eco_swap_apply.py makes on the routed database
# The resizer's global router has taken the wires of every net of a swapped cell in this session, so its database is
# not written.
set out [open $::env(ECO_REPORTS)/swapped.txt w]
dict for {name master} $swapped {
  puts $out "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $out
progress "listed the swaps in $::env(ECO_REPORTS)/swapped.txt"
