# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the flops. Their clock
# pins leave the clock net here, and post_cts.tcl hangs them on the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
utl::info FLW 910 "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
