# CLOCK WIRES
# The tree is meant for M5, which has under half the resistance that the
# platform assumes for clock wires.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well apart from the flops that drive and take their data. Their clock pins
# leave the clock net here and join the register tree after it is built.
set block [ord::get_db_block]
set ::llc_macro_clock_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::llc_macro_clock_pins $iterm
  }
}
foreach iterm $::llc_macro_clock_pins {
  $iterm disconnect
}
puts "Took [llength $::llc_macro_clock_pins] SRAM clock pins off the clock net"
