# LIBRARIES
# Only the view's own corner is loaded. With several, write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]) {
  read_liberty $lib
}

# The engine's views also need its SRAMs and the tile's view of this corner.
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# DESIGN
# The tile's provisional views come from its placed database, which has no
# parasitics yet.
if {[info exists ::env(VIEW_DATABASE)]} {
  read_db $::env(VIEW_DATABASE)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set parasitics $::env(RESULTS_DIR)/6_final.spef
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc (about 25 ps
# on the clock), while the level above drives the ports with its own cells.
# The SDC's set_driving_cell is therefore skipped here. A later set_input_transition
# would not remove a driving cell.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)

# write_timing_model adds a port's load to the pin's capacitance, so the
# SDC's 5 fF would load every driver of an input at the level above twice.
# A load set after the SPEF is timed wrongly, the smaller ones as the SDC's
# 5 fF, until the SPEF is read again, so the SPEF is read last.
set_load 0 [all_inputs]
if {[info exists parasitics]} {
  read_spef $parasitics
}

# CLOCK INSERTION
report_clock_latency -clock clk

# TIMING VIEW
file mkdir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEWS_DIR)/${design}_$corner.lib

# The engine's inputs belong to two clocks, and keep the arcs as written.
if {[llength [all_clocks]] == 1} {
  source [file join [file dirname [info script]] view_arcs.tcl]
}
