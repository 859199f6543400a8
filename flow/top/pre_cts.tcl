# MACRO CLOCKS
# The tree builder puts the tiles, the SRAMs and the clock gates on one macro
# tree, balanced to the tiles' insertion, which clocked the gates some 200 ps
# early and their enables then missed by up to 640 ps. The tiles' and SRAMs'
# clock pins leave the clock net for the build, so that the macro tree holds
# the clock gates alone, and join the register tree in post_cts.tcl.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] || $master eq "kabru_tile"} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/clk has no net"
    }
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] != 28} {
  error "expected 28 macro clock pins, found [llength $::macro_clock_pins]"
}
puts "Took [llength $::macro_clock_pins] macro clock pins off the clock net"
