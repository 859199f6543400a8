set failures 0
proc fail {message} {
  puts "handoff_read: FAIL $message"
  incr ::failures
}
proc stop {message} {
  fail $message
  exit 1
}

# FILES
set handoff $::env(HANDOFF_DIR)
set host $::env(HANDOFF_HOST)
set host_sdc [file rootname $host].sdc
set designs {kabru_tile kabru_me}
set corners {SS {WC_NLDM_LIB_FILES slow} TT {TC_NLDM_LIB_FILES typical} FF {BC_NLDM_LIB_FILES fast}}

set files [list $::env(TECH_LEF) $::env(SC_LEF) $host $host_sdc]
foreach design $designs {
  lappend files $handoff/$design/$design.lef
  dict for {corner source} $corners {
    lappend files $handoff/$design/${design}_[lindex $source 1].lib
  }
}
foreach file $files {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# LIBRARIES
define_corners {*}[dict keys $corners]
dict for {corner source} $corners {
  lassign $source list view
  set libraries $::env($list)
  foreach design $designs {
    lappend libraries $handoff/$design/${design}_$view.lib
  }
  foreach lib $libraries {
    if {[catch {read_liberty -corner $corner $lib} message]} {
      stop "$lib does not read: $message"
    }
  }
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}[lmap design $designs {set lef $handoff/$design/$design.lef}]] {
  if {[catch {read_lef $lef} message]} {
    stop "$lef does not read: $message"
  }
}

# PINS
# Every pin of the abstract must be a port of each corner's Liberty cell, with
# the same direction for signals, and the other way round.
proc liberty_pins {cell} {
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        dict set pins [get_name $bit] [get_property $bit direction]
      }
      $bits finish
    } else {
      dict set pins [get_name $port] [get_property $port direction]
    }
  }
  $ports finish
  return $pins
}

foreach design $designs {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    stop "no macro $design in $handoff/$design/$design.lef"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] ne "SIGNAL"} {
      set direction supply
    }
    dict set lef_pins [$mterm getName] $direction
  }
  dict for {corner source} $corners {
    set library ${design}_[lindex $source 1]
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
      fail "no cell $design in library $library"
      continue
    }
    set lib_pins [liberty_pins $cell]
    set missing {}
    set turned {}
    dict for {name direction} $lef_pins {
      if {![dict exists $lib_pins $name]} {
        lappend missing $name
      } elseif {$direction ne "supply" && [dict get $lib_pins $name] ne $direction} {
        lappend turned "$name ($direction in the LEF, [dict get $lib_pins $name] in the Liberty)"
      }
    }
    set extra {}
    foreach name [dict keys $lib_pins] {
      if {![dict exists $lef_pins $name]} {
        lappend extra $name
      }
    }
    if {[llength $missing]} {
      fail "$design at $corner: [llength $missing] LEF pins not in $library: [lrange $missing 0 9]"
    }
    if {[llength $extra]} {
      fail "$design at $corner: [llength $extra] pins of $library not in the LEF: [lrange $extra 0 9]"
    }
    if {[llength $turned]} {
      fail "$design at $corner: [llength $turned] pins differ in direction: [lrange $turned 0 4]"
    }
  }
  puts "handoff_read: $design has [dict size $lef_pins] pins in its LEF, compared with its Liberty at [join [dict keys $corners] {, }]"
}

# LINK
if {[catch {read_verilog $host} message]} {
  stop "$host: $message"
}
if {[catch {link_design [file rootname [file tail $host]]} message]} {
  stop "link of $host: $message"
}
if {[catch {read_sdc $host_sdc} message]} {
  stop "$host_sdc: $message"
}

# PATHS THROUGH THE ENGINE
# Into an input's check and out of an output's clock-to-output arc, for both
# clocks, late and early, at each corner. The slack is reported, not judged,
# since the host's flops take the clock at the engine's pin.
set reports $handoff/check
file mkdir $reports
set through {
  -to u_engine/req_ready clk
  -through u_engine/vec_valid clk
  -to u_engine/ring_out_ready ring_clk
  -through u_engine/ring_out_valid ring_clk
}
foreach corner [dict keys $corners] {
  set report $reports/read_$corner.rpt
  file delete $report
  foreach {option pin clock} $through {
    foreach delay {max min} {
      set paths [find_timing_paths $option [get_pins $pin] -path_delay $delay -scenes $corner]
      if {![llength $paths]} {
        fail "no $delay path $option $pin at $corner"
        continue
      }
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set finish [get_full_name [get_property $path endpoint]]
      set launch [get_name [get_property $path startpoint_clock]]
      set capture [get_name [get_property $path endpoint_clock]]
      if {$pin ni [list $start $finish] || $launch ne $clock || $capture ne $clock} {
        fail "the $delay path $option $pin at $corner runs from $start ($launch) to $finish ($capture), not through the engine's arc of $clock"
        continue
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        fail "no slack on the $delay path $option $pin at $corner"
        continue
      }
      report_checks $option [get_pins $pin] -path_delay $delay -scenes $corner -format full_clock_expanded >> $report
      puts [format "handoff_read: %s %s %s to %s, slack %.1f ps" $corner $delay $start $finish $slack]
    }
  }
}

# RESULT
if {$failures} {
  puts "handoff_read: FAIL, $failures problems"
  exit 1
}
puts "handoff_read: PASS, reports in $reports"
