# Closing ECO route: detailed route, filler and supply connections of the repaired database
# It reads only the repaired database, since the router and the filler need no timing. The closing ECO runs it
# after its functional and shift rounds (flow/eco.tcl), and B0 after its own round (eco/b0.tcl).

set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]
set step route
source $project/flow/eco_procs.tcl

read_db $::env(ECO_IN)
set block [ord::get_db_block]
progress "read $::env(ECO_IN)"

# The closing ECO routes every signal net again from its guides (ECO_ROUTE=all); B0 keeps every other wire
# (ECO_ROUTE=changed). With every other wire kept, the closing ECO's route still went over the whole block in its
# first iteration (38 GB at 8 threads, 12,000 to 28,000 violations at 20 to 30% of it), and it stopped with
# DRT-1231 (a pin without an access point) on nets that the ECO had not touched: after 19 minutes on the flop
# g_bank[1].u_bank.valid_count[11] and, with that net's wires destroyed, 10 minutes into the next attempt on a scan
# enable pin (run eco-a12). With every signal wire gone and the guides kept, the route is the flow's detailed route
# on the guides of the repaired nets.
if {$::env(ECO_ROUTE) eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  progress "destroyed the wires of $destroyed signal nets, keeping their guides"

  # Join the rails that the grid left without a via stack at the ends of its M5 straps (flow/grid_ends.tcl), while
  # no signal wire is in the way; databases whose grid had this at the power grid stage get nothing added
  source $project/flow/grid_ends.tcl
  source $::env(FLOW_BUILD)/vars.tcl
  progress "added [join_grid_ends $block $::env(RAIL_PITCH)] via stacks at the ends of the grid's M5 straps"
} elseif {$::env(ECO_ROUTE) ne "changed"} {
  error "ECO_ROUTE is '$::env(ECO_ROUTE)', not all or changed"
}

# Where DRT-1231 stops the route, the named nets lose their wires as well and the route starts again, at most twice
set_thread_count $::env(ROUTE_THREADS)
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
set attempt 1
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set lines [regexp -all -inline {DRT-1231\][^\n]*} $output]
  if {$lines eq {} || $attempt == 3} {
    error $message
  }
  set freed 0
  foreach word [regexp -all -inline {[^\s,;:'"()]+} [join $lines " "]] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  if {$freed == 0} {
    error "DRT-1231 named no routed net or pin: $lines"
  }
  progress "the router stopped with DRT-1231, freed the wires of $freed more nets, attempt [incr attempt]"
}

# Violations that the router leaves stay in the database, as the flow's own detailed route leaves them, and the
# sign-off run's routing and drc checks judge them; the report lists each one.
set left [drt::detailed_route_num_drvs]
progress "routed in $attempt attempts, $left violations left"
if {$left > 0} {
  puts "ECO route: $left violations left, listed in $::env(ECO_REPORTS)/eco_route_drc.rpt"
}

# Fill with every spacer of the libraries, as the flow does
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement
global_connect
progress "placed [llength $fillers] filler masters and connected the supplies"

# Check that every signal net with two pins or more is routed
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && \
    [$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open nets have no wire after the route"
}

write_db $::env(ECO_OUT)
progress "wrote $::env(ECO_OUT)"
