proc fail {message} {
  puts "handoff_sdc $::env(DESIGN_NAME) $::env(HANDOFF_MODE): FAIL $message"
  exit 1
}

# MODE
# The SDC files and variables are the mode's [[mode]] entry in the sign-off
# configuration, which sign-off reads the same way.
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set config $::env(HANDOFF_CONFIG)
set root [file dirname [file dirname [file normalize [info script]]]]
if {![file exists $config]} {
  fail "missing $config"
}
set stream [open $config]
set text [read $stream]
close $stream

set modes {}
set inside 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[string index $line 0] eq "\["} {
    set inside [expr {$line eq {[[mode]]}}]
    if {$inside} {
      lappend modes {}
    }
  } elseif {$inside && $line ne "" && [string index $line 0] ne "#"} {
    lset modes end [linsert [lindex $modes end] end $line]
  }
}

set found 0
foreach lines $modes {
  set name ""
  set files {}
  set variables {}
  foreach line $lines {
    if {[regexp {^name = "([^"]+)"$} $line -> value]} {
      set name $value
    } elseif {[regexp {^sdc = \[((?:\s*"[^"]+"\s*,?)+)\]$} $line -> list]} {
      set files [lmap {quoted file} [regexp -all -inline {"([^"]+)"} $list] {set file}]
    } elseif {[regexp {^vars = \{((?:\s*\w+ = "[^"]*"\s*,?)*)\}$} $line -> list]} {
      set variables [concat {*}[lmap {pair key value} [regexp -all -inline {(\w+) = "([^"]*)"} $list] {list $key $value}]]
    } elseif {![regexp {^corners = \[[^\]]*\]$} $line]} {
      fail "unparsed line in a mode of $config: $line"
    }
  }
  if {$name eq $mode} {
    set found 1
    break
  }
}
if {!$found || ![llength $files]} {
  fail "no mode $mode with an SDC in $config"
}

# LIBRARIES
# One session holds the three corners, so that the budgets' reference register
# is the one nearest the mean arrival at all of them.
set corners {SS {WC_NLDM_LIB_FILES slow} TT {TC_NLDM_LIB_FILES typical} FF {BC_NLDM_LIB_FILES fast}}
define_corners {*}[dict keys $corners]
dict for {corner source} $corners {
  lassign $source list view
  set libraries $::env($list)
  if {[info exists ::env(HANDOFF_MACRO_LIBS)]} {
    foreach lib $::env(HANDOFF_MACRO_LIBS) {
      lappend libraries [string map [list CORNER $view] $lib]
    }
  }
  foreach lib $libraries {
    if {![file exists $lib]} {
      fail "missing $lib"
    }
    read_liberty -corner $corner $lib
  }
}

# DESIGN
# The ASAP7 kit has one extraction rule set, so the final SPEF serves every
# corner. It is read before the constraints, as sign-off reads it, because the
# budgets' reference register is chosen from the propagated arrivals.
set database $::env(RESULTS_DIR)/6_final.odb
set parasitics $::env(RESULTS_DIR)/6_final.spef
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_db $database
read_spef $parasitics

# CONSTRAINTS
# Sign-off also sets SIGNOFF_CORNER and SIGNOFF_ROLE. One file serves every
# corner here, so an SDC that reads them cannot be written this way.
cd $root
foreach file $files {
  set stream [open $file]
  set sdc [read $stream]
  close $stream
  if {[regexp {SIGNOFF_CORNER|SIGNOFF_ROLE} $sdc]} {
    fail "$file depends on the corner"
  }
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach {name value} $variables {
  set ::$name $value
  set ::env($name) $value
}
foreach file $files {
  source $file
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# REFERENCE REGISTERS
# Sign-off picks each clock's reference register at one corner a session. The
# offset of the one chosen here from the mean at each corner bounds the
# difference.
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin_name
  lassign [::clock_arrival::measure $clock] - - means
  set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  set offsets {}
  foreach corner [dict keys $corners] {
    if {![dict exists $arrivals $clock $corner] || ![dict exists $means $corner]} {
      fail "no arrival of $clock at $pin_name at $corner"
    }
    lappend offsets [format "%s %+.1f ps" $corner [expr {1e12 * ([dict get $arrivals $clock $corner] - [dict get $means $corner])}]]
  }
  puts "handoff_sdc $design $mode: $clock budgets count from $pin_name, off the mean by [join $offsets {, }]"
}

# RESULT
# write_sdc states no units. The file keeps the kit's (ps and fF) and says so,
# because a reader takes its units from the first library it loaded. Each
# corner holds its own copy of a typical-only library, so write_sdc repeats
# its derates once a corner, and the copies are dropped.
set output $::env(HANDOFF_DIR)/${design}_$mode.sdc
file mkdir $::env(HANDOFF_DIR)
write_sdc -no_timestamp $output.written
set stream [open $output.written]
set written [split [string trimright [read $stream] "\n"] "\n"]
close $stream
file delete $output.written

set stream [open $output w]
puts $stream "set_units -time ps -capacitance fF"
set derates {}
foreach line $written {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $derates $line]} {
      continue
    }
    dict set derates $line 1
  }
  puts $stream $line
}
close $stream
puts "handoff_sdc $design $mode: PASS [join $files { }] with [expr {[llength $variables] ? $variables : {no variables}}], written to $output"
