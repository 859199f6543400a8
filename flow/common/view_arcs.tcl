# ARC TABLES
# write_timing_model writes scalar checks, taken at no input slew, and one
# late clock-to-output table with the derates in it, which the level above
# derates again. Checks are taken here with the derates on, against input and
# clock slew, and clock-to-output early and late with derates of 1, against
# clock slew and load.
set view_file $::env(VIEWS_DIR)/${design}_$corner.lib
set clock [all_clocks]
set period [get_property $clock period]
set clock_port [get_ports [get_full_name [get_property $clock sources]]]
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set data_slews {5 20 50 100 200 350 500}
set clock_slews {5 20 40 80 150}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# The kit's default_max_transition, in the view's unit of 1ps.
set input_slew_limit 320

# Every port is timed from or to the clock pin at time zero, with no
# uncertainty, since the level above adds its own.
unset_input_delay $data_inputs
unset_output_delay $outputs
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock $outputs
set_clock_uncertainty 0 $clock

# The level above sets its own exceptions on these pins, so the block's own
# (the scan enable's ten cycles) are left out of the checks.
unset_path_exceptions -from $data_inputs

proc port_value {port property} {
  set value [get_property $port $property]
  if {abs($value) > 1e20} {
    return ""
  }
  return $value
}

# CHECKS
set checks {}
foreach data_slew $data_slews {
  set_input_transition $data_slew $data_inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $data_inputs {
      set name [get_full_name $port]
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
foreach load $loads {
  set_load $load $outputs
  if {[info exists parasitics]} {
    read_spef $parasitics
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set late [port_value $port slack_max_$edge]
        set early [port_value $port slack_min_$edge]
        if {$late ne "" && $early ne ""} {
          dict lappend delays $name/max_$edge [format %.3f [expr {$period - $late}]]
          dict lappend delays $name/min_$edge [format %.3f $early]
        }
      }
    }
  }
}

# LIBERTY
proc table_lines {indent group template values columns count} {
  if {[llength $values] != $count} {
    error "$group of $::pin has [llength $values] values, not $count"
  }
  set rows {}
  for {set row 0} {$row < [llength $values]} {incr row $columns} {
    lappend rows [join [lrange $values $row [expr {$row + $columns - 1}]] ", "]
  }
  set pad [string repeat " " $indent]
  return [list "$pad$group\($template\) \{" "$pad  values(\"[join $rows "\", \\\n$pad    \""]\");" "$pad\}"]
}

proc check_group {kind values} {
  set lines [list "      timing() \{" "        related_pin : \"$::clock_name\";" "        timing_type : ${kind}_rising;"]
  foreach edge {rise fall} {
    lappend lines {*}[table_lines 8 ${edge}_constraint view_check [dict get $values $::pin/${kind}_$edge] \
      [llength $::clock_slews] [expr {[llength $::data_slews] * [llength $::clock_slews]}]]
  }
  return [lappend lines "      \}"]
}

# The timer keeps one arc of a kind between two pins unless their conditions
# differ. Conditions on the clock, which is never constant, keep both, and it
# takes the early arc for hold and the late one for setup.
proc delay_group {bound values transitions} {
  set condition [dict get {max "" min !} $bound]$::clock_name
  set lines [list "      timing() \{" "        related_pin : \"$::clock_name\";" "        timing_type : rising_edge;" \
    "        when : \"$condition\";"]
  foreach edge {rise fall} {
    lappend lines {*}[table_lines 8 cell_$edge view_delay [dict get $values $::pin/${bound}_$edge] \
      [llength $::clock_slews] [expr {[llength $::clock_slews] * [llength $::loads]}]]
    lappend lines {*}[dict get $transitions $edge]
  }
  return [lappend lines "      \}"]
}

set clock_name [get_full_name $clock_port]
set stream [open $view_file]
set original [split [read $stream] "\n"]
close $stream
if {![regexp {time_unit\s*:\s*"1ps"} [join $original "\n"]]} {
  error "$view_file is not in ps"
}

set check_template [list "  lu_table_template(view_check) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    variable_2 : related_pin_transition;" \
  "    index_1(\"[join $data_slews ", "]\");" \
  "    index_2(\"[join $clock_slews ", "]\");" "  \}" \
  "  lu_table_template(view_delay) \{" \
  "    variable_1 : total_output_net_capacitance;" \
  "    variable_2 : input_net_transition;" \
  "    index_1(\"[join $loads ", "]\");" \
  "    index_2(\"[join $clock_slews ", "]\");" "  \}"]

# Each pin's checks and clock-to-output groups are replaced. The written
# groups' output transitions depend on the load alone and are kept.
#
# An output's capacitance is set to zero. write_timing_model gives an output
# the capacitance of the block's own net behind it (10.35 fF on scan_out[0]
# of the eighth pass's tile at SS), while the clock-to-output tables above
# are taken with that net's extracted wires already in them, at the load
# outside. The level above adds a driver pin's capacitance to its net, so it
# counted the net twice: 24 ps more delay on scan_out[0] in a test netlist
# at SS, which makes hold at the level above look better than it is. At
# 1.44 fF outside, the tables (times the 1.05 derate) were within 1.5 ps of
# the tile timed alone with its SPEF, on scan_out[0] and out_valid.
set result {}
set pin ""
set block {}
set templates_done 0
set zeroed 0
foreach line $original {
  if {!$templates_done && [regexp {^  lu_table_template} $line]} {
    lappend result {*}$check_template
    set templates_done 1
  }
  if {$pin eq ""} {
    lappend result $line
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
      set transitions {}
      set replaced {}
      set direction ""
    }
    continue
  }
  if {[llength $block]} {
    lappend block $line
    if {$line eq "      \}"} {
      set text [join $block "\n"]
      regexp {timing_type : (\w+);} $text -> type
      if {$type in {rising_edge setup_rising hold_rising}} {
        lappend replaced $type
      }
      if {$type eq "rising_edge"} {
        foreach edge {rise fall} {
          regexp "\n(        ${edge}_transition\\(.*?\n        \x7d)" $text -> table
          dict set transitions $edge [split $table "\n"]
        }
      } elseif {$type ni {setup_rising hold_rising}} {
        lappend result {*}$block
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
        lappend result {*}[check_group $kind $checks]
      }
    }
    if {[dict exists $delays $pin/max_rise] && [dict exists $delays $pin/max_fall]} {
      if {[dict size $transitions] != 2} {
        error "no output transition for $pin in $view_file"
      }
      foreach bound {max min} {
        lappend result {*}[delay_group $bound $delays $transitions]
      }
    }
    lappend result $line
    set pin ""
    continue
  }
  if {$direction eq "output" && [regexp {^      capacitance : [0-9.]+;$} $line]} {
    lappend result "      capacitance : 0.0000;"
    incr zeroed
    continue
  }
  lappend result $line
  regexp {^      direction : (\w+);$} $line -> direction
  if {$direction eq "input" && [regexp {^      direction : input;$} $line]} {
    lappend result "      max_transition : $input_slew_limit;"
  }
}
if {!$templates_done || $pin ne ""} {
  error "unparsed $view_file"
}
if {$zeroed != [llength $outputs]} {
  error "$zeroed output capacitances set to zero in $view_file, for [llength $outputs] outputs"
}

set stream [open $view_file w]
puts -nonewline $stream [join $result "\n"]
close $stream
