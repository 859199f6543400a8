source [file join [file dirname [info script]] .. common views.tcl]

# INPUT SLEW
# The engine's inputs belong to two clocks, so views.tcl keeps the arcs as
# write_timing_model wrote them, and those state no limit on the inputs. Each
# input gets the kit's 320 ps, as the tile's view does.
set view_file $::env(VIEWS_DIR)/${design}_$corner.lib
set stream [open $view_file]
set text [read $stream]
close $stream
if {[regexp {direction : input;\s*max_transition} $text]} {
  error "$view_file already states an input slew limit"
}
set result {}
set inputs 0
foreach line [split $text \n] {
  lappend result $line
  if {[regexp {^      direction : input;$} $line]} {
    lappend result "      max_transition : 320;"
    incr inputs
  }
}
if {$inputs == 0} {
  error "no input pin in $view_file"
}
set stream [open $view_file w]
puts -nonewline $stream [join $result "\n"]
close $stream
puts "Input slew limit of 320 ps on $inputs inputs of $view_file"
