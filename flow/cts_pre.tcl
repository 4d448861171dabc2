# Clock tree preparation

# Take the SRAM clock pins off their nets, so that the tree builder makes no separate macro tree
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: took [llength $::sram_clock_pins] SRAM clock pins off the tree"

# Estimate clock wires on M5, where the tree is routed, rather than at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Free the scan enable, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
source [file join [file dirname $::env(FLOW_SDC)] flow_scan.sdc]
