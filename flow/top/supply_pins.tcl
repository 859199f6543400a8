# SUPPLY PINS
# Views written from the netlists have no supply pins, where the abstract has
# them, and integration reads both against each other. Every supply pin of
# the abstract (USE POWER or GROUND) is added to each view as the engine's
# views from its database state it: an input with no arc and no capacitance.
lassign $argv lef
set views [lrange $argv 1 end]
if {![llength $views]} {
  error "supply_pins: no view given"
}

set stream [open $lef]
set text [read $stream]
close $stream
set supplies {}
foreach {match name use} [regexp -all -inline {PIN (\S+)\s+DIRECTION \w+ ;\s+USE (\w+) ;} $text] {
  if {$use in {POWER GROUND}} {
    lappend supplies $name
  }
}
if {![llength $supplies]} {
  error "supply_pins: no supply pin in $lef"
}

foreach view $views {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set added {}
  foreach name $supplies {
    if {[string first "pin(\"$name\")" $text] >= 0} {
      continue
    }
    lappend added "    pin(\"$name\") \{" "      direction : input;" "      capacitance : 0.0000;" "    \}"
  }
  # The pins go ahead of the cell's first pin or bus.
  if {![regexp -indices {\n    (pin|bus)\(} $text place]} {
    error "supply_pins: no pin in $view"
  }
  if {[llength $added]} {
    set at [expr {[lindex $place 0] + 1}]
    set text [string cat [string range $text 0 [expr {$at - 1}]] [join $added "\n"] "\n" [string range $text $at end]]
    set stream [open $view w]
    puts -nonewline $stream $text
    close $stream
  }
  puts "supply_pins: [expr {[llength $added] / 4}] supply pins added to $view"
}
