source [file join [file dirname [info script]] .. common views.tcl]

# ARCS
# views.tcl rewrites the arcs of a view with one clock only. A view left as
# write_timing_model wrote it would still be packed, so it is removed when
# the rewrite fails.
if {[catch {source [file join [file dirname [info script]] view_arcs.tcl]} message options]} {
  file delete $::env(VIEWS_DIR)/${design}_$corner.lib
  error $message [dict get $options -errorinfo]
}
