proc fail {message} {
  set run [lmap name {VIEW_TIMING FLAT_MODE FLAT_CORNER} {expr {[info exists ::env($name)] ? $::env($name) : "?"}}]
  puts "view_correlation [join $run]: FAIL $message"
  exit 1
}

if {[catch {

set timing $::env(VIEW_TIMING)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set limit 5.0
set path_count 20
set table $::env(REPORTS_DIR)/view_correlation_${mode}_$corner.tsv

# MODE
# Both sides take the mode's variables from the sign-off configuration.
set config $::env(SIGNOFF_CONFIG)
set reader [file join [file dirname [info script]] signoff_settings.py]
if {[catch {exec python3 $reader $config $mode} settings]} {
  fail "settings of $mode from $config: $settings"
}
set mode_lines [lsearch -all -inline -regexp [split $settings "\n"] {^mode }]
if {[llength $mode_lines] != 1 || [llength [lindex $mode_lines 0]] != 6} {
  fail "unparsed settings of $mode from $reader: $settings"
}
set variables [lindex $mode_lines 0 5]

# DESIGN
# Flat timing reads both netlists as the flat check does. Hierarchical timing
# reads the top's netlist and the same SPEF, with each tile copy as the view.
if {$timing eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  foreach {name value} $variables {
    if {![info exists ::env($name)] || $::env($name) ne $value} {
      fail "mode $mode sets $name to $value in $config, the flat design [expr {[info exists ::env($name)] ? $::env($name) : {nothing}}]"
    }
  }
} elseif {$timing eq "hier"} {
  set libraries $::env([dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner])
  set srams [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) *kabru_tile*]
  set view $::env(TILE_VIEWS_DIR)/kabru_tile_$corner.lib
  foreach file [list {*}$srams $view $::env(RESULTS_DIR)/6_final.v $::env(RESULTS_DIR)/6_final.spef $table] {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }
  suppress_msg 1212

  # The flat session wrote copies of the libraries that hold clock gates, with
  # the gates' conditional fall arc taken out (flat_design.tcl). They are read
  # here too, because a gate whose SE is held at 1 in shift passes no rising
  # edge otherwise, and the registers behind it lose their paths.
  set copies $::env(REPORTS_DIR)/liberty
  set mended 0
  foreach lib $libraries {
    set copy $copies/[regsub {\.gz$} [file tail $lib] {}]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib] && [file mtime $copy] <= [file mtime $table]} {
      set lib $copy
      incr mended
    }
    read_liberty $lib
  }
  if {!$mended} {
    fail "no library with mended clock gates from the flat session in $copies"
  }
  foreach lib [concat $srams [list $view]] {
    read_liberty $lib
  }
  read_verilog $::env(RESULTS_DIR)/6_final.v
  link_design -no_black_boxes $::env(DESIGN_NAME)
  read_spef $::env(RESULTS_DIR)/6_final.spef
  foreach {name value} $variables {
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  fail "no timing '$timing', only flat or hier"
}

# PATH REPORT
# A path is cut where it enters and leaves the tile: the last top pin before
# the tile, the first after it, and the capture clock at the tile's boundary.
proc path_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 3
  return [sta::redirect_string_end]
}

proc parts {text tile} {
  set section arrival
  set arrival_pins {}
  set required_pins {}
  foreach name {uncertainty crpr check arrival required slack} {
    set $name ""
  }
  foreach line [split $text "\n"] {
    if {[regexp {^[-0-9. ]*?(-?[0-9.]+) +(-?[0-9.]+) +([\^v]) +(\S+)(?:\s|$)} $line -> delay time edge pin]} {
      lappend ${section}_pins [list $pin $time [expr {$edge eq "^" ? "rise" : "fall"}]]
    } elseif {$section eq "arrival" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
      set section required
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> uncertainty]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> crpr]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> check]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> required]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
    }
  }
  foreach name {uncertainty crpr check arrival required slack} {
    if {[set $name] eq ""} {
      return ""
    }
  }

  set inside [lsearch -glob -index 0 $arrival_pins $tile/*]
  if {$inside < 1} {
    return ""
  }
  lassign [lindex $arrival_pins [expr {$inside - 1}]] - enter crossing_edge
  set leave $arrival
  foreach point [lrange $arrival_pins $inside end] {
    if {![string match $tile/* [lindex $point 0]]} {
      set leave [lindex $point 1]
      set crossing_edge $leaving_edge
      break
    }
    set leaving_edge [lindex $point 2]
  }
  set capture [lindex $required_pins end 1]
  if {abs($capture + $uncertainty + $crpr + $check - $required) > 0.02} {
    return ""
  }
  set capture_top $capture
  set inside [lsearch -glob -index 0 $required_pins $tile/*]
  if {$inside > 0} {
    set capture_top [lindex $required_pins [expr {$inside - 1}] 1]
  }
  return [dict create crossing_edge $crossing_edge end_edge [lindex $arrival_pins end 2] slack $slack top [expr {$enter}] tile [expr {$leave - $enter}] \
    after [expr {$arrival - $leave}] clock_top $capture_top clock_tile [expr {$capture - $capture_top}] \
    check $check crpr $crpr uncertainty $uncertainty]
}

set columns {top tile after clock_top clock_tile check crpr}

# FLAT SELECTION
# The worst endpoints from the read registers through the tile inputs, and
# through the tile outputs into the top's registers, for setup and hold. The
# top's output ports are left out, since their budgets count from a register
# that at_mean_arrival picks among the tile's flops in flat timing only.
proc boundary_pin {net_pin tile} {
  set net [get_nets -quiet -of_objects $net_pin]
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[string match $tile/* $name] && [llength [split [string range $name [string length $tile/] end] /]] == 1} {
      return $pin
    }
  }
  return ""
}

if {$timing eq "flat"} {
  set registers [get_cells -quiet {u_read_path.g_bank*.segment_q* u_read_path.reference_register*}]
  set inputs [get_pins -quiet {u_tile_*/in_window[*] u_tile_*/in_reference[*]}]
  set outputs [get_pins -quiet -filter "direction == output" u_tile_*/*]
  if {[llength $registers] != 1600 || [llength $inputs] != 8 * 312 || ![llength $outputs]} {
    fail "[llength $registers] read registers, [llength $inputs] tile inputs, [llength $outputs] tile outputs"
  }
  set top_registers {}
  foreach register [all_registers -cells] {
    if {![string match u_tile_* [get_full_name $register]]} {
      lappend top_registers $register
    }
  }
  set stream [open $table w]
  foreach {kind delay} {rotator_setup max rotator_hold min output_setup max output_hold min} {
    if {[string match rotator* $kind]} {
      set paths [find_timing_paths -path_delay $delay -from $registers -through $inputs \
        -group_path_count $path_count -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $delay -through $outputs -to $top_registers \
        -group_path_count $path_count -endpoint_path_count 1]
    }
    if {[llength $paths] < $path_count} {
      fail "$kind: [llength $paths] paths, not $path_count"
    }
    # A report frees the path objects, so every path is read before any is
    # reported.
    set selected {}
    foreach path $paths {
      set points [get_property $path points]
      set names [lmap point $points {get_full_name [get_property $point pin]}]
      set inside [lsearch -glob $names u_tile_*/*]
      set end [get_full_name [get_property $path endpoint]]
      if {$inside < 0 || ($inside == 0 && [string match rotator* $kind])} {
        fail "$kind: no tile on the path to $end"
      }
      set tile [lindex [split [lindex $names $inside] /] 0]
      if {[string match rotator* $kind]} {
        set crossing [boundary_pin [get_property [lindex $points [expr {$inside - 1}]] pin] $tile]
        set from [file dirname [get_full_name [get_property $path startpoint]]]
      } else {
        set outside [lsearch -not -glob [lrange $names $inside end] $tile/*]
        if {$outside < 0} {
          fail "$kind: the path to $end does not leave $tile"
        }
        set crossing [boundary_pin [get_property [lindex $points [expr {$inside + $outside}]] pin] $tile]
        set from ""
      }
      if {$crossing eq ""} {
        fail "$kind: no tile pin found on the path to $end"
      }
      lappend selected [list $tile $from [get_full_name $crossing] $end]
    }
    foreach path $selected {
      lassign $path tile from crossing end
      set arguments [list -path_delay $delay -through [sta::find_pin $crossing] -to [sta::find_pin $end]]
      if {$from ne ""} {
        lappend arguments -from [sta::find_instance $from]
      }
      set text [path_report {*}$arguments]
      set result [parts $text $tile]
      if {$result eq ""} {
        set dump [open $::env(REPORTS_DIR)/view_correlation_unparsed.rpt w]
        puts $dump $text
        close $dump
        fail "$kind: unparsed report of the path through $crossing to $end (view_correlation_unparsed.rpt)"
      }
      set crossing_edge [dict get $result crossing_edge]
      set end_edge [dict get $result end_edge]
      puts $stream [join [list $kind $tile $from $crossing $crossing_edge $end $end_edge \
        {*}[lmap column [concat slack $columns] {format %.3f [dict get $result $column]}]] "\t"]
    }
  }
  close $stream
  puts "view_correlation flat $mode $corner: PASS [exec wc -l < $table] paths in $table"
  exit 0
}

# HIERARCHICAL TIMING
foreach database [list $::env(RESULTS_DIR)/6_final.spef $::env(TILE_RESULTS_DIR)/6_final.spef] {
  if {[file mtime $table] < [file mtime $database]} {
    fail "$table is older than $database"
  }
}
set stream [open $table]
set rows [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $rows] != 4 * $path_count} {
  fail "[llength $rows] paths in $table, not [expr {4 * $path_count}]"
}
set header [list path crossing end hier flat difference {*}$columns]
puts [join $header "\t"]
set worst 0
set worst_path ""
set counted {}
foreach row $rows {
  set fields [split $row "\t"]
  if {[llength $fields] != 15} {
    fail "unparsed line in $table: $row"
  }
  lassign $fields kind tile from crossing crossing_edge end end_edge
  set flat [dict create slack [lindex $fields 7]]
  foreach column $columns value [lrange $fields 8 end] {
    dict set flat $column $value
  }
  set delay [expr {[string match *setup $kind] ? "max" : "min"}]
  if {[string match rotator* $kind]} {
    set pin [sta::find_pin $crossing]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "$kind: no pin $crossing"
    }
    set arguments [list -path_delay $delay -from [sta::find_instance $from] -${crossing_edge}_to $pin]
  } else {
    set pin [sta::find_pin $crossing]
    set endpoint [sta::find_pin $end]
    if {$pin in {NULL ""} || $endpoint in {NULL ""}} {
      fail "$kind: no pin $crossing or $end"
    }
    set arguments [list -path_delay $delay -${crossing_edge}_through $pin -${end_edge}_to $endpoint]
  }
  set text [path_report {*}$arguments]
  set hier [parts $text $tile]
  if {$hier eq ""} {
    set dump [open $::env(REPORTS_DIR)/view_correlation_unparsed.rpt w]
    puts $dump $text
    close $dump
    fail "$kind: no hierarchical path through $crossing to $end"
  }
  set difference [expr {[dict get $hier slack] - [dict get $flat slack]}]
  set line [list $kind $crossing $end [dict get $hier slack] [dict get $flat slack] [format %+.1f $difference]]
  foreach column $columns {
    lappend line [format %+.1f [expr {[dict get $hier $column] - [dict get $flat $column]}]]
  }
  puts [join $line "\t"]
  dict incr counted $kind
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_path "$kind through $crossing to $end"
  }
}
if {[dict size $counted] != 4} {
  fail "only [dict keys $counted] in $table"
}
set summary [format "largest difference %+.1f ps (%s), [llength $rows] paths" $worst $worst_path]
if {abs($worst) > $limit} {
  fail "$summary, over $limit ps"
}
puts "view_correlation hier $mode $corner: PASS $summary"

} message]} {
  fail "script error: $message"
}
