# ARC TABLES
# The arcs are rewritten as for the tile's view, each port against its own
# clock's pin. Checks are taken with the derates on, against input and clock
# slew, and clock-to-output early and late with derates of 1, against clock
# slew and load.
if {![info exists view_name]} {
  set view_name ${design}_$corner
}
set view_file $::env(VIEWS_DIR)/$view_name.lib
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set data_slews {5 20 50 100 200 350 500}
set clock_slews {5 20 40 80 150}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# The kit's default_max_transition, in the view's unit of 1ps.
set input_slew_limit 320

# CLOCKS
set periods {}
set clock_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set periods $name [get_property $clock period]
  dict set clock_pins $name [get_full_name [get_property $clock sources]]
}
set clock_ports [get_ports [dict values $clock_pins]]

# PORT CLOCKS
# A port belongs to the clock of its delays in the SDC, which write_sdc lists
# one port to a line.
set delays_file $::env(OBJECTS_DIR)/${view_name}_port_delays.sdc
write_sdc -no_timestamp $delays_file
set stream [open $delays_file]
set delay_lines [split [read $stream] "\n"]
close $stream
set sdc_clocks {}
foreach line $delay_lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> names]} {
    error "unparsed line in $delays_file: $line"
  }
  set clock ""
  regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock
  foreach name $names {
    dict lappend sdc_clocks $name $clock
  }
}

# A port that the mode holds by case analysis has no arc in that mode's view.
set constants {}
foreach line $delay_lines {
  if {[regexp {^set_case_analysis (\S+) \[get_ports \{?([^\}\]]+)\}?\]$} $line -> value names]} {
    foreach name $names {
      dict set constants $name $value
    }
  } elseif {[regexp {^set_case_analysis } $line]} {
    error "unparsed line in $delays_file: $line"
  }
}

set port_clock {}
set inputs_of {}
set outputs_of {}
foreach port [concat $data_inputs $outputs] {
  set name [get_full_name $port]
  set clocks {}
  if {[dict exists $sdc_clocks $name]} {
    set clocks [lsort -unique [dict get $sdc_clocks $name]]
  }
  if {![llength $clocks]} {
    error "$name has no delay in the SDC"
  }
  if {[llength $clocks] > 1 || ![dict exists $periods [lindex $clocks 0]]} {
    set named [lmap clock $clocks {expr {$clock eq "" ? "no clock" : $clock}}]
    error "$name has delays on [join $named { and }] in the SDC, not on one clock"
  }
  set clock [lindex $clocks 0]
  dict set port_clock $name $clock
  if {[get_property $port direction] eq "input"} {
    dict lappend inputs_of $clock $port
  } else {
    dict lappend outputs_of $clock $port
  }
}

# Every port is timed from or to its clock's pin at time zero, with no
# uncertainty, since the chip adds its own. A delay set again on the same
# clock replaces the SDC's, reference pin and all, where unset_input_delay is
# refused on a port with a reference pin.
dict for {clock ports} $inputs_of {
  set_input_delay 0 -clock $clock $ports
}
dict for {clock ports} $outputs_of {
  set_output_delay 0 -clock $clock $ports
}
set_clock_uncertainty 0 [all_clocks]

# The chip sets its own exceptions on these pins, so the engine's own (the
# scan ports' shift period, the resets' bounds and hold) are left out.
unset_path_exceptions -from $data_inputs
unset_path_exceptions -to $outputs

# A port's paths to or from the other clock's registers are crossings, which
# an arc against the port's own clock cannot state. They are cut here and
# have no arc in the view.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}

proc port_value {port property} {
  set value [get_property $port $property]
  if {abs($value) > 1e20} {
    return ""
  }
  return $value
}

# CHECKS
# An input with nothing else on its net reads a slack of 0 until the timing
# is next updated, and has no arc to give, so it is not read.
# A view written in sta from the netlists has no database, and asks the
# timer instead.
proc port_loads {port} {
  if {[llength [info commands ord::get_db_block]]} {
    return [llength [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms]]
  }
  return [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
}
set connected_inputs [lmap port $data_inputs {
  if {![port_loads $port] || [dict exists $constants [get_full_name $port]]} {
    continue
  }
  set port
}]
set checks {}
foreach data_slew $data_slews {
  set_input_transition $data_slew $data_inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port $connected_inputs {
      set name [get_full_name $port]
      set period [dict get $periods [dict get $port_clock $name]]
      foreach edge {rise fall} {
        set setup [port_value $port slack_max_$edge]
        set hold [port_value $port slack_min_$edge]
        if {$setup ne ""} {
          dict lappend checks $name/setup_$edge [format %.3f [expr {$period - $setup}]]
        }
        if {$hold ne ""} {
          dict lappend checks $name/hold_$edge [format %.3f [expr {-$hold}]]
        }
      }
    }
  }
}

# CLOCK TO OUTPUT
# Each load is followed by the SPEF again, as in views.tcl.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set delays {}
set transitions {}
foreach load $loads {
  set_load $load $outputs
  if {[llength [info procs read_parasitics]]} {
    read_parasitics
  } elseif {[info exists parasitics]} {
    read_spef $parasitics
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port $outputs {
      set name [get_full_name $port]
      set period [dict get $periods [dict get $port_clock $name]]
      set pin [sta::get_port_pin $port]
      foreach edge {rise fall} {
        set late [port_value $port slack_max_$edge]
        set early [port_value $port slack_min_$edge]
        if {$late ne "" && $early ne ""} {
          dict lappend delays $name/max_$edge [format %.3f [expr {$period - $late}]]
          dict lappend delays $name/min_$edge [format %.3f $early]
          dict lappend transitions $name/max_$edge [format %.3f [get_property $pin slew_max_$edge]]
          dict lappend transitions $name/min_$edge [format %.3f [get_property $pin slew_min_$edge]]
        }
      }
    }
  }
}

# LIBERTY
proc table_lines {pin group template values columns count} {
  if {[llength $values] != $count} {
    error "$group of $pin has [llength $values] values, not $count"
  }
  set rows {}
  for {set row 0} {$row < [llength $values]} {incr row $columns} {
    lappend rows [join [lrange $values $row [expr {$row + $columns - 1}]] ", "]
  }
  set pad [string repeat " " 8]
  return [list "$pad$group\($template\) \{" "$pad  values(\"[join $rows "\", \\\n$pad    \""]\");" "$pad\}"]
}

proc check_group {pin clock_pin kind tables rows columns} {
  set lines [list "      timing() \{" "        related_pin : \"$clock_pin\";" "        timing_type : ${kind}_rising;"]
  foreach edge {rise fall} {
    lappend lines {*}[table_lines $pin ${edge}_constraint view_check [dict get $tables $pin/${kind}_$edge] \
      $columns [expr {$rows * $columns}]]
  }
  return [lappend lines "      \}"]
}

# The timer keeps one arc of a kind between two pins unless their conditions
# differ. Conditions on the clock, which is never constant, keep both, and it
# takes the early arc for hold and the late one for setup.
proc delay_group {pin clock_pin bound delays transitions rows columns} {
  set condition [dict get {max "" min !} $bound]$clock_pin
  set lines [list "      timing() \{" "        related_pin : \"$clock_pin\";" "        timing_type : rising_edge;" \
    "        when : \"$condition\";"]
  foreach edge {rise fall} {
    lappend lines {*}[table_lines $pin cell_$edge view_delay [dict get $delays $pin/${bound}_$edge] \
      $columns [expr {$rows * $columns}]]
    lappend lines {*}[table_lines $pin ${edge}_transition view_delay [dict get $transitions $pin/${bound}_$edge] \
      $columns [expr {$rows * $columns}]]
  }
  return [lappend lines "      \}"]
}

set stream [open $view_file]
set original [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"1ps"} $original]} {
  error "$view_file is not in ps"
}
if {[regexp {direction : input;\s*max_transition} $original]} {
  error "$view_file already states an input slew limit"
}

set templates [list "  lu_table_template(view_check) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    variable_2 : related_pin_transition;" \
  "    index_1(\"[join $data_slews ", "]\");" \
  "    index_2(\"[join $clock_slews ", "]\");" "  \}" \
  "  lu_table_template(view_delay) \{" \
  "    variable_1 : total_output_net_capacitance;" \
  "    variable_2 : input_net_transition;" \
  "    index_1(\"[join $loads ", "]\");" \
  "    index_2(\"[join $clock_slews ", "]\");" "  \}"]

# Each pin's checks and clock-to-output groups against its own clock are
# replaced, and those against another clock dropped.
#
# write_timing_model gives an output the capacitance of its net inside the
# engine, which the timer adds to the load outside, and output transitions
# taken without that net. The clock-to-output tables already hold the net, so
# every output's capacitance is written as 0, and the transitions are those
# at the port.
set result {}
set pin ""
set block {}
set templates_done 0
set limited 0
set unloaded 0
set dropped {}
foreach line [split $original "\n"] {
  if {!$templates_done && [regexp {^  lu_table_template} $line]} {
    lappend result {*}$templates
    set templates_done 1
  }
  if {$pin eq ""} {
    lappend result $line
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
      set clock_pin ""
      if {[dict exists $port_clock $pin]} {
        set clock_pin [dict get $clock_pins [dict get $port_clock $pin]]
      }
      set direction ""
      set replaced {}
    }
    continue
  }
  if {[llength $block]} {
    lappend block $line
    if {$line eq "      \}"} {
      set text [join $block "\n"]
      regexp {timing_type : (\w+);} $text -> type
      set related ""
      regexp {related_pin : "([^"]*)";} $text -> related
      if {$type ni {rising_edge setup_rising hold_rising}} {
        lappend result {*}$block
      } elseif {[dict exists $constants $pin]} {
        dict lappend dropped $pin "$type held at [dict get $constants $pin]"
      } elseif {$related ne $clock_pin} {
        dict lappend dropped $pin "$type $related"
      } else {
        lappend replaced $type
      }
      set block {}
    }
    continue
  }
  if {$line eq "      timing() \{"} {
    set block [list $line]
    continue
  }
  if {$line eq "    \}"} {
    foreach {type kind} {setup_rising setup hold_rising hold rising_edge max} {
      if {$type in $replaced && !([dict exists $checks $pin/${kind}_rise] || [dict exists $delays $pin/${kind}_rise])} {
        error "no $type table for $pin, which the written view has"
      }
    }
    foreach kind {setup hold} {
      if {[dict exists $checks $pin/${kind}_rise] && [dict exists $checks $pin/${kind}_fall]} {
        lappend result {*}[check_group $pin $clock_pin $kind $checks [llength $data_slews] [llength $clock_slews]]
      }
    }
    if {[dict exists $delays $pin/max_rise] && [dict exists $delays $pin/max_fall]} {
      foreach bound {max min} {
        lappend result {*}[delay_group $pin $clock_pin $bound $delays $transitions \
          [llength $loads] [llength $clock_slews]]
      }
    }
    lappend result $line
    set pin ""
    continue
  }
  if {$direction eq "output" && [regexp {^      capacitance : } $line]} {
    lappend result "      capacitance : 0;"
    incr unloaded
    continue
  }
  lappend result $line
  if {[regexp {^      direction : (\w+);$} $line -> direction] && $direction eq "input"} {
    lappend result "      max_transition : $input_slew_limit;"
    incr limited
  }
}
if {!$templates_done || $pin ne ""} {
  error "unparsed $view_file"
}
if {$limited == 0 || $unloaded == 0} {
  error "no input or no output pin in $view_file"
}

set stream [open $view_file w]
puts -nonewline $stream [join $result "\n"]
close $stream

# SUMMARY
foreach clock [dict keys $periods] {
  set counts {}
  foreach group [list $inputs_of $outputs_of] {
    lappend counts [expr {[dict exists $group $clock] ? [llength [dict get $group $clock]] : 0}]
  }
  puts "Ports of $clock: [lindex $counts 0] inputs, [lindex $counts 1] outputs"
}
dict for {name arcs} $dropped {
  puts "Dropped from $name: [join $arcs {, }]"
}
puts "Input slew limit of $input_slew_limit ps on $limited input pins and no capacitance on $unloaded output pins of $view_file"
