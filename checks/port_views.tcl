proc fail {message} {
  set run [lmap name {PORT_TIMING FLAT_MODE FLAT_CORNER} {expr {[info exists ::env($name)] ? $::env($name) : "?"}}]
  puts "port_views [join $run]: FAIL $message"
  exit 1
}

if {[catch {

set timing $::env(PORT_TIMING)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set limit 5.0
set reports $::env(REPORTS_DIR)
set run port_views_${mode}_$corner
set flat_table $reports/$run.flat.tsv
set port_constraints $reports/$run.sdc
set table $reports/$run.tsv
set sources [list $::env(RESULTS_DIR) $::env(TILE_RESULTS_DIR)]

# A port with nothing behind it, or held constant, can read a slack of 0
# before its required times are found, so a slack of 0 is confirmed by a path.
proc port_slack {port bound edge} {
  set slack [get_property $port slack_${bound}_$edge]
  if {abs($slack) > 1e20} {
    return ""
  }
  if {$slack == 0} {
    set option [expr {[get_property $port direction] eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    set paths [find_timing_paths $option $port -path_delay $bound]
    if {![llength $paths]} {
      return ""
    }
    set slack [get_property [lindex $paths 0] slack]
  }
  return $slack
}

# Setup and hold slack of each input, and late and early clock-to-output of
# each output, at zero port delay.
proc port_rows {inputs outputs periods port_clock} {
  sta::find_requireds
  set rows {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {quantity bound} {setup_slack max hold_slack min} {
        set slack [port_slack $port $bound $edge]
        if {$slack ne ""} {
          lappend rows [list $name ${quantity}_$edge [format %.3f $slack]]
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    set period [dict get $periods [dict get $port_clock $name]]
    foreach edge {rise fall} {
      set late [port_slack $port max $edge]
      set early [port_slack $port min $edge]
      if {$late ne ""} {
        lappend rows [list $name late_delay_$edge [format %.3f [expr {$period - $late}]]]
      }
      if {$early ne ""} {
        lappend rows [list $name early_delay_$edge [format %.3f $early]]
      }
    }
  }
  return $rows
}

proc read_lines {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [split [regsub -all {\\\n\s*} $text " "] "\n"]
}

if {$timing eq "flat"} {

# FLAT DESIGN
source [file join [file dirname [info script]] flat_design.tcl]

# SIGN-OFF SETTINGS
# The mode's SDC and variables, and each port's driver and load, come from the
# sign-off configuration through its TOML reader.
set config $::env(SIGNOFF_CONFIG)
set reader [file join [file dirname [info script]] signoff_settings.py]
if {[catch {exec python3 $reader $config $mode} settings]} {
  fail "settings of $mode from $config: $settings"
}
set entries {}
foreach line [split $settings "\n"] {
  if {[llength $line] == 6 && [lindex $line 0] eq "mode"} {
    lassign $line - - - sdc_files - variables
  } elseif {[llength $line] == 5 && [lindex $line 0] eq "port"} {
    lappend entries [lrange $line 1 end]
  } else {
    fail "unparsed line from $reader: $line"
  }
}
if {$sdc_files ne [list [file normalize $::env(SDC_FILE)]]} {
  fail "mode $mode reads $sdc_files in $config, the flat design [file normalize $::env(SDC_FILE)]"
}
foreach {name value} $variables {
  if {![info exists ::env($name)] || $::env($name) ne $value} {
    fail "mode $mode sets $name to $value in $config, the flat design [expr {[info exists ::env($name)] ? $::env($name) : {nothing}}]"
  }
}

proc port_setting {entries mode name key} {
  foreach entry $entries {
    lassign $entry patterns modes entry_key value
    if {$entry_key ne $key || ([llength $modes] && $mode ni $modes)} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $value
      }
    }
  }
  return ""
}

# MODE
# The clocks, the case analysis and the design's derates are taken as the
# mode's SDC left them, and the view side defines them the same way.
set definitions {}
set port_clocks {}
foreach line [read_lines $constraints] {
  if {[regexp {^create_clock .*\[get_ports \{[^\}]+\}\]$} $line]} {
    lappend definitions $line
  } elseif {[regexp {^(create_clock|create_generated_clock) } $line]} {
    fail "a clock that is not on a port: $line ($constraints)"
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{[^\}]+\}\]$} $line]} {
    lappend definitions $line
  } elseif {[regexp {^set_case_analysis } $line]} {
    fail "case analysis on a pin: $line ($constraints)"
  } elseif {[regexp {^set_timing_derate( -(early|late|cell_delay|net_delay|cell_check|rise|fall|clock|data))* [0-9.]+$} $line]} {
    lappend definitions $line
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock names]} {
      fail "unparsed line in $constraints: $line"
    }
    foreach name $names {
      dict lappend port_clocks $name $clock
    }
  }
}
if {![llength [lsearch -all -regexp $definitions {^create_clock }]]} {
  fail "no clock in $constraints"
}

# PORT CLOCKS
# A port belongs to the clock of its delays in the SDC, as in the view.
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set port_clock {}
set inputs_of {}
set outputs_of {}
foreach port [concat $data_inputs $outputs] {
  set name [get_full_name $port]
  set clocks {}
  if {[dict exists $port_clocks $name]} {
    set clocks [lsort -unique [dict get $port_clocks $name]]
  }
  if {[llength $clocks] != 1 || ![dict exists $periods [lindex $clocks 0]]} {
    fail "$name has delays on [llength $clocks] clocks ($clocks) in $constraints, not on one"
  }
  dict set port_clock $name [lindex $clocks 0]
  if {[get_property $port direction] eq "input"} {
    dict lappend inputs_of [lindex $clocks 0] $name
  } else {
    dict lappend outputs_of [lindex $clocks 0] $name
  }
}

# PORT CONSTRAINTS
# As the view was written: both clocks propagated, no uncertainty, every data
# port at zero delay against its own clock, and the crossings cut. A delay
# set again on the same clock replaces the SDC's, reference pin and all.
set external [list "set_propagated_clock \[all_clocks\]" "set_clock_uncertainty 0 \[all_clocks\]"]
dict for {clock names} $inputs_of {
  lappend external "set_input_delay 0 -clock $clock \[get_ports {$names}\]"
}
dict for {clock names} $outputs_of {
  lappend external "set_output_delay 0 -clock $clock \[get_ports {$names}\]"
}
foreach launch [dict keys $periods] {
  foreach capture [dict keys $periods] {
    if {$launch ne $capture} {
      lappend external "set_false_path -from \[get_clocks {$launch}\] -to \[get_clocks {$capture}\]"
    }
  }
}

# Each input, the clocks too, is driven by its driver, and each output takes
# its load. An input's own load is left at zero, since the Liberty pin holds
# the net inside.
set drivers {}
set loads {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set driver [port_setting $entries $mode $name driver]
  if {$driver eq ""} {
    fail "no driver for $name in $config"
  }
  dict lappend drivers $driver $name
}
foreach port $outputs {
  set name [get_full_name $port]
  set load [port_setting $entries $mode $name load_ff]
  if {![string is double -strict $load]} {
    fail "no load_ff for $name in $config"
  }
  dict lappend loads $load $name
}
dict for {driver names} $drivers {
  set cell [lindex [get_lib_cells -quiet */$driver] 0]
  if {$cell eq ""} {
    fail "no cell $driver in the $corner libraries"
  }
  set driver_pins [lmap pin [get_lib_pins [get_full_name $cell]/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    get_name $pin
  }]
  if {[llength $driver_pins] != 1} {
    fail "$driver has outputs [list $driver_pins], not one"
  }
  lappend external "set_driving_cell -lib_cell $driver -pin $driver_pins \[get_ports {$names}\]"
}
lappend external "set_load 0 \[get_ports {[lmap port [all_inputs] {get_full_name $port}]}\]"
dict for {load names} $loads {
  lappend external "set_load $load \[get_ports {$names}\]"
}

set stream [open $port_constraints w]
puts $stream [join [concat $definitions $external] "\n"]
close $stream

# The engine's own exceptions on its ports are left out, as in the view.
unset_path_exceptions -from $data_inputs
unset_path_exceptions -to $outputs
foreach command $external {
  eval $command
}

# A load set after the SPEF is timed wrongly until the SPEF is read again.
read_spef $top_results/6_final.spef
foreach tile $tiles {
  read_spef -path [get_name $tile] $tile_results/6_final.spef
}

set written $reports/$run.flat.sdc
write_sdc -no_timestamp $written
foreach line [read_lines $written] {
  if {[regexp {\-reference_pin} $line]} {
    fail "a port delay keeps its reference pin: $line ($written)"
  }
  if {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path) .*get_(ports|pins)} $line]} {
    fail "an exception on ports or pins is left: $line ($written)"
  }
}

# TIMING
set rows [port_rows $data_inputs $outputs $periods $port_clock]

# PORTS WITHOUT ARCS
# A port held constant, by the mode's case analysis or by a tie cell, and an
# input whose net reaches nothing in the engine have no arc by design.
set reasons {}
foreach port [concat $data_inputs $outputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set value [sta::pin_sim_logic_value $pin]
  set net [get_nets -quiet $name]
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    dict set reasons $name "held at $value by the mode's case analysis"
  } elseif {$value in {0 1}} {
    dict set reasons $name "constant $value in the netlist"
  } elseif {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    dict set reasons $name "nothing on its net in the engine"
  }
}

# Any other port without timing is timed against each other clock as well.
# One that then has paths only crosses to or from that clock's registers,
# which has no arc either.
set timed {}
foreach row $rows {
  dict set timed [lindex $row 0] 1
}
foreach port [concat $data_inputs $outputs] {
  set name [get_full_name $port]
  if {[dict exists $reasons $name] || [dict exists $timed $name]} {
    continue
  }
  set direction [get_property $port direction]
  foreach clock [dict keys $periods] {
    if {$clock eq [dict get $port_clock $name]} {
      continue
    }
    set_${direction}_delay 0 -clock $clock -add_delay $port
    sta::find_requireds
    set crossing 0
    foreach bound {max min} {
      foreach edge {rise fall} {
        if {[port_slack $port $bound $edge] ne ""} {
          set crossing 1
        }
      }
    }
    unset_${direction}_delay -clock $clock $port
    if {$crossing} {
      dict set reasons $name "only crossings with $clock"
    }
  }
}

set stream [open $flat_table w]
puts $stream [join [list sources {*}$sources] "\t"]
foreach port [all_inputs] {
  if {$port ni $data_inputs} {
    puts $stream [join [list clock [get_full_name $port]] "\t"]
  }
}
dict for {name clock} $port_clock {
  puts $stream [join [list port $name $clock] "\t"]
}
foreach row $rows {
  puts $stream [join [list value {*}$row] "\t"]
}
dict for {name reason} $reasons {
  puts $stream [join [list reason $name $reason] "\t"]
}
close $stream
puts "port_views flat $mode $corner: PASS [llength $rows] values of [llength $data_inputs] inputs and [llength $outputs] outputs, [dict size $reasons] without arcs by design, in $flat_table"
exit 0
}

if {$timing ne "view"} {
  fail "no timing '$timing', only flat or view"
}

# VIEW
set design $::env(DESIGN_NAME)
# A view of the mode is taken where one was written, else the view of the
# corner that serves every mode.
set view $::env(PORT_VIEWS_DIR)/${design}_${mode}_$corner.lib
if {![file exists $view]} {
  set view $::env(PORT_VIEWS_DIR)/${design}_$corner.lib
}
puts "port_views $mode $corner: view $view"
set libraries $::env([dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner])
foreach file [list {*}$libraries $view $flat_table $port_constraints] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {[file mtime $view] < [file mtime $::env(RESULTS_DIR)/6_final.spef]} {
  fail "$view is older than $::env(RESULTS_DIR)/6_final.spef"
}
if {[file mtime $port_constraints] > [file mtime $flat_table]} {
  fail "$port_constraints is newer than $flat_table, from a flat session that did not end"
}
foreach source $sources {
  foreach file [list $source/6_final.v $source/6_final.spef] {
    if {![file exists $file] || [file mtime $flat_table] < [file mtime $file]} {
      fail "$flat_table is older than $file, or it is missing"
    }
  }
}

# FLAT FIGURES
set flat {}
set reasons {}
set port_clock {}
set clock_ports {}
set recorded ""
set stream [open $flat_table]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
foreach line $lines {
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  set counts {sources 3 clock 2 port 3 value 4 reason 3}
  if {![dict exists $counts $kind] || [llength $fields] != [dict get $counts $kind]} {
    fail "unparsed line in $flat_table: [string range $line 0 199]"
  }
  switch -- $kind {
    sources {
      set recorded [lrange $fields 1 end]
    }
    clock {
      lappend clock_ports [lindex $fields 1]
    }
    port {
      dict set port_clock [lindex $fields 1] [lindex $fields 2]
    }
    value {
      if {![string is double -strict [lindex $fields 3]]} {
        fail "unparsed line in $flat_table: [string range $line 0 199]"
      }
      dict set flat [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
    reason {
      dict set reasons [lindex $fields 1] [lindex $fields 2]
    }
  }
}
if {$recorded ne $sources} {
  fail "$flat_table was taken from $recorded, not from $sources"
}
if {![dict size $flat] || ![dict size $port_clock] || ![llength $clock_ports]} {
  fail "no values, ports or clocks in $flat_table"
}

# HOST
# Every pin of the engine's Liberty cell is wired to a host port of its name.
suppress_msg 1212
foreach lib [concat $libraries [list $view]] {
  read_liberty $lib
}
set cell [get_lib_cells -quiet [file rootname [file tail $view]]/$design]
if {$cell eq ""} {
  fail "no cell $design in $view"
}
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  if {$direction ni {input output}} {
    fail "pin [get_name $port] of $view is $direction"
  }
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      if {![regexp {\[([0-9]+)\]$} [get_name [$bits next]] -> index]} {
        fail "unparsed bit of bus $name in $view"
      }
      lappend indices $index
    }
    $bits finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish
set host $::env(OBJECTS_DIR)/${run}_host.v
set stream [open $host w]
puts $stream "module ${design}_host ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design u_engine (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $host
link_design ${design}_host

# CONSTRAINTS
# The flat side's clocks, case analysis, derates, port delays, drivers and
# loads, as it wrote them.
source $port_constraints
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}

# PINS
# Every port of the netlist must be a pin of the view. A pin of the view that
# is no port of the netlist (the supplies) must have no arc.
set host_inputs {}
set host_outputs {}
set extra {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $port_clock $name]} {
    if {[get_property $port direction] eq "input"} {
      lappend host_inputs $port
    } else {
      lappend host_outputs $port
    }
  } elseif {$name ni $clock_ports} {
    lappend extra $port
  }
}
set missing {}
foreach name [concat [dict keys $port_clock] $clock_ports] {
  if {[get_ports -quiet $name] eq ""} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] ports of the netlist are no pins of $view, first [lindex $missing 0]"
}
set arc_pins {}
foreach arcs [concat {*}[get_timing_edges -of_objects $cell]] {
  foreach end [list [$arcs from] [$arcs to]] {
    if {$end ne "NULL"} {
      dict set arc_pins [$end name] 1
    }
  }
}
foreach port $extra {
  if {[dict exists $arc_pins [get_full_name $port]]} {
    fail "pin [get_full_name $port] of $view has arcs but is no port of the netlist"
  }
}

# COMPARISON
set view_values {}
foreach row [port_rows $host_inputs $host_outputs $periods $port_clock] {
  dict set view_values [lindex $row 0] [lindex $row 1] [lindex $row 2]
}
set left_out {}
foreach port $extra {
  dict lappend left_out "a pin of the view and no port of the netlist" [get_full_name $port]
}
set unmatched {}
set over {}
set differences {}
set compared 0
set compared_ports 0
set stream [open $table w]
puts $stream [join {port mode corner quantity view flat difference} "\t"]
foreach port [concat $host_inputs $host_outputs] {
  set name [get_full_name $port]
  set view_of [expr {[dict exists $view_values $name] ? [dict get $view_values $name] : {}}]
  set flat_of [expr {[dict exists $flat $name] ? [dict get $flat $name] : {}}]
  set quantities [lsort -unique [concat [dict keys $view_of] [dict keys $flat_of]]]
  set one_sided {}
  set both {}
  foreach quantity $quantities {
    if {[dict exists $view_of $quantity] && [dict exists $flat_of $quantity]} {
      lappend both $quantity
    } else {
      lappend one_sided $quantity
    }
  }
  if {[dict exists $reasons $name] && ([llength $one_sided] || ![llength $quantities])} {
    dict lappend left_out [dict get $reasons $name] $name
    set status "left out"
  } elseif {![llength $quantities]} {
    lappend unmatched "$name has no timing on either side"
    continue
  } else {
    set status "one side"
  }
  foreach quantity $one_sided {
    set view_value [expr {[dict exists $view_of $quantity] ? [dict get $view_of $quantity] : "none"}]
    set flat_value [expr {[dict exists $flat_of $quantity] ? [dict get $flat_of $quantity] : "none"}]
    puts $stream [join [list $name $mode $corner $quantity $view_value $flat_value $status] "\t"]
    if {$status eq "one side"} {
      lappend unmatched "$name $quantity: [expr {$view_value eq "none" ? "flat timing only" : "view only"}]"
    }
  }
  if {[llength $both]} {
    incr compared_ports
  }
  foreach quantity $both {
    set view_value [dict get $view_of $quantity]
    set flat_value [dict get $flat_of $quantity]
    set difference [expr {$view_value - $flat_value}]
    puts $stream [join [list $name $mode $corner $quantity $view_value $flat_value [format %+.3f $difference]] "\t"]
    lappend differences [list [expr {abs($difference)}] $difference $name $quantity]
    incr compared
    if {abs($difference) > $limit} {
      dict set over $name 1
    }
  }
}
close $stream
if {!$compared} {
  fail "no port compared ($table)"
}

# SUMMARY
set differences [lsort -real -decreasing -index 0 $differences]
puts "largest differences, view less flat (ps):"
foreach entry [lrange $differences 0 19] {
  lassign $entry - difference name quantity
  puts [format "  %+8.3f  %s %s" $difference $name $quantity]
}
set excluded 0
dict for {reason names} $left_out {
  puts "left out, [llength $names] ports: $reason ([lrange $names 0 3][expr {[llength $names] > 4 ? " ..." : ""}])"
  incr excluded [llength $names]
}
foreach entry [lrange $unmatched 0 19] {
  puts "unmatched: $entry"
}
lassign [lindex $differences 0] - worst name quantity
set summary [format "largest difference %+.1f ps (%s %s), %d ports over %.0f ps, %d values of %d ports compared, %d ports left out, %d unmatched" \
  $worst $name $quantity [dict size $over] $limit $compared $compared_ports $excluded [llength $unmatched]]
if {[dict size $over] || [llength $unmatched]} {
  puts "port_views $mode $corner: $summary, FAIL"
  exit 1
}
puts "port_views $mode $corner: $summary, PASS"

} message]} {
  fail "script error: $message"
}
