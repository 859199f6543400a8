# CLOCK ENTRY
# The clock port drives one buffer beside its pin, and that buffer drives the
# tree. Without it the port drove the tree's root and a delay buffer across
# 7.1 fF of wire (11.6 fF in all at SS, ninth pass). The tile's view states
# that load as one capacitance on the clock pin, which the top's clock driver
# then sees whole, where flat timing sees it behind the wire's resistance: the
# view put the tile's clock pin up to 2.9 ps late at SS (runs/tile_views.rst).
# With the buffer at the pin, the port's load is one buffer input and a short
# wire, and the wire across the tile lies inside the view's arcs, which are
# taken from the tile's own parasitics.
set entry_master BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set clock_port [get_full_name [get_property [all_clocks] sources]]
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL" || [llength [all_clocks]] != 1} {
  error "clock entry: expected one clock on one port, found [llength [all_clocks]] clocks"
}
set port_net [$bterm getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
if {[llength $loads] == 0} {
  error "clock entry: $clock_port drives no cell"
}

# The pin's centre, and the row nearest it inside the core.
set box [$bterm getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
set best ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance [$row_box yMin] [$row_box xMin] [$row_box xMax]]
  }
}
lassign $best distance row_y row_xmin row_xmax
set width [[[ord::get_db] findMaster $entry_master] getWidth]
set x [expr {min(max($pin_x - $width / 2, $row_xmin), $row_xmax - $width)}]

insert_buffer -buffer_cell $entry_master -net [get_nets [$port_net getName]] -load_pins $loads \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]] \
  -buffer_name clock_entry -net_name clock_entry_net
# The buffer takes a name of its own, clock_entry and a number.
set entry_iterms [$port_net getITerms]
if {[llength $entry_iterms] != 1 || [[[lindex $entry_iterms 0] getInst] getMaster] ne [[ord::get_db] findMaster $entry_master]} {
  error "clock entry: the buffer was not inserted"
}
set entry [[lindex $entry_iterms 0] getInst]
set entry_net [[$entry findITerm Y] getNet]
if {[llength [$entry_net getITerms]] != [llength $loads] + 1} {
  error "clock entry: [$entry getName] drives [expr {[llength [$entry_net getITerms]] - 1}] cells, not [llength $loads]"
}
$entry_net setSigType CLOCK
puts [format "clock entry: %s drives %s (%s) at (%.3f, %.3f) um, which drives %d cells" \
  $clock_port [$entry getName] $entry_master [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y] [llength $loads]]

# The tile's timing repair and legalisation after the tree.
source [file join $::env(FLOW_COMMON) post_cts.tcl]
