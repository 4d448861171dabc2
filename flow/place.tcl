# Placement

source $::env(FLOW_BUILD)/vars.tcl
source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(FLOW_BUILD)/2_4_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Report utilization over the L-shaped core, since the sign-off figure divides by the bounding box
proc report_core_utilization {stage} {
  global block dbu
  set core [$block getCoreArea]
  lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top
  set notch_width [expr {max(0, min($notch_right * $dbu, [$core xMax]) - max($notch_left * $dbu, [$core xMin]))}]
  set notch_height [expr {max(0, min($notch_top * $dbu, [$core yMax]) - max($notch_bottom * $dbu, [$core yMin]))}]
  set core_area [expr {([$core dx] * double([$core dy]) - $notch_width * double($notch_height)) / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  puts [format "Utilization after %s: %.1f%% of the L-shaped core (%.0f um2 of cells and taps, %.0f um2 of macros, %.0f um2 of core)" \
    $stage $utilization $cell_area $macro_area $core_area]
}

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Find the flops of the synchronizer wrappers, which stay off the scan chains
set flop_pattern {^DFFHQNx([123])_ASAP7_75t_(L|SL)$}
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp $flop_pattern [[$inst getMaster] getName]] && [regexp {^(.*)\.first_stage\$} [$inst getName] -> prefix]} {
    lappend synchronizers $prefix.
  }
}

# Swap the other flops for scan flops of like drive, enabled by scan_en
# odb's swapMaster refuses masters with other pins, so each flop is made again under its own name. The scan inputs
# stay open until the chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp $flop_pattern [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set in_wrapper 0
  foreach prefix $synchronizers {
    if {[string first $prefix $name] == 0} {
      set in_wrapper 1
    }
  }
  if {$in_wrapper} {
    incr kept
    continue
  }

  set connections [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    list [[$iterm getMTerm] getName] [$iterm getNet]
  }]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach connection $connections {
    [$scan_flop findITerm [lindex $connection 0]] connect [lindex $connection 1]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: swapped $swapped flops for SDFH, kept $kept synchronizer flops in [llength $synchronizers] wrappers"
global_connect

# Read the constraints, and stop on a name that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
if {[regexp {\[WARNING STA-\d+\][^\n]*} [utl::teeStringEnd] warning]} {
  error "the constraints do not read cleanly: $warning"
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Free the test controls, so that their nets are buffered like any other and shift paths can be repaired later
# Sign-off holds them by case analysis in each mode, but a constant net is skipped by repair.
unset_case_analysis [get_ports {test_mode scan_en}]
source [file join [file dirname $::env(SDC_FILE)] flow_scan.sdc]

# Buffer the ports
remove_buffers
buffer_ports

# Place globally
set start [clock seconds]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
puts "Placement: global placement took [expr {[clock seconds] - $start}] s"

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains 15

# Stop on an endpoint that no constraint reaches, now that every scan input is driven
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]} {
  error "check_setup found unconstrained logic"
}

# Legalize, so that no cell is left in the notch or over a macro
# Timing-driven repair can leave buffers deep inside the notch, so legalization may move a cell up to 150 um.
set max_displacement {150 150}
detailed_placement -max_displacement $max_displacement

# Stop on a supply pin that is not on its net
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are on no net, such as [lrange $unconnected 0 4]"
}
write_db $::env(FLOW_BUILD)/3_1_global_place.odb
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_core_utilization "global placement and legalization"
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  exit
}

# Repair slew, capacitance and fanout
repair_design

# Legalize the repaired placement
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(FLOW_BUILD)/3_place.odb

# Report timing at the slow corner
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $reports/3_place_setup_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/3_place_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_core_utilization "detailed placement"

# Estimate congestion with a first global route pass that is not kept
# Rip-up and reroute iterations take minutes each at this size, so the overflow is the first pass's.
source $::env(FASTROUTE_TCL)
global_route -verbose -allow_congestion -congestion_iterations 0 -congestion_report_file $reports/3_place_congestion.rpt

# Draw the placement
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $reports/3_place.png
