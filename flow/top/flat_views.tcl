proc fail {message} {
  error "flat_views $::env(VIEW_MODE) $::env(VIEW_CORNER): $message"
}

# FLAT DESIGN
# The port ECO's views are taken from flat timing, both netlists with the
# tile's SPEF under each copy, and not from the tile's view. The tile's view
# gives its outputs the transition of its own net's load, so at the engine the
# scan chains leaving the tiles read up to 20.9 ps early against flat timing
# (runs/top_ports.rst). Each view is written for one sign-off mode, because
# the reset synchronisers' scan-mode bypass puts up to 846 ps of setup on
# rst_n in a view that serves both.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set ::env(FLAT_MODE) $mode
set ::env(FLAT_CORNER) $corner
set ::env(REPORTS_DIR) $::env(OBJECTS_DIR)/flat_views_${mode}_$corner

# write_timing_model counts a port's driving cell into every arc, while the
# level above drives the ports with its own cells, so the SDC's
# set_driving_cell is skipped, as for the engine's other views.
rename set_driving_cell {}
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. .. checks flat_design.tcl]

# A load set after the SPEF is timed wrongly until the SPEF is read again, so
# every SPEF is read again after each load. The engine's alone is not enough:
# it drops the tile's part of the nets that cross the tile's edge, which put
# the scan outputs' clock-to-output up to 138 ps off in a trial.
proc read_parasitics {} {
  global top_results tile_results tiles
  read_spef $top_results/6_final.spef
  foreach tile $tiles {
    read_spef -path [get_name $tile] $tile_results/6_final.spef
  }
}
set_load 0 [all_inputs]
read_parasitics

# CLOCK INSERTION
report_clock_latency -clock clk

# TIMING VIEW
file mkdir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set view_name ${design}_${mode}_$corner
write_timing_model -library_name $view_name -cell_name $design $::env(VIEWS_DIR)/$view_name.lib

# ARCS
# view_arcs.tcl rewrites the arcs. A view left as write_timing_model wrote it
# would still be packed, so it is removed when the rewrite fails.
if {[catch {source [file join [file dirname [info script]] view_arcs.tcl]} message options]} {
  file delete $::env(VIEWS_DIR)/$view_name.lib
  error $message [dict get $options -errorinfo]
}
