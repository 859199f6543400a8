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
set root [file dirname [file dirname [file normalize [info script]]]]
set designs {kabru_tile kabru_me}
set corners {SS {WC_NLDM_LIB_FILES slow} TT {TC_NLDM_LIB_FILES typical} FF {BC_NLDM_LIB_FILES fast}}

# MODES
# A design whose pack holds a Liberty for one of its sign-off modes must hold
# one for every mode and corner, and each mode is then timed in scenes of its
# own. A design with one Liberty per corner serves every mode with it.
proc signoff_modes {design} {
  set config $::root/signoff/$design.toml
  if {[catch {open $config} stream]} {
    stop "$config: $stream"
  }
  set blocks 0
  set modes {}
  set block {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*\[} $line]} {
      set block [string trim $line]
      if {$block eq {[[mode]]}} {
        incr blocks
      }
    } elseif {$block eq {[[mode]]} && [regexp {^name = "([^"]+)"$} $line -> name]} {
      lappend modes $name
    }
  }
  close $stream
  if {!$blocks || $blocks != [llength $modes]} {
    stop "$config: $blocks \[\[mode\]\] entries with [llength $modes] names"
  }
  return $modes
}

set modes {}
foreach design $designs {
  set own_modes [signoff_modes $design]
  set design_modes($design) {}
  foreach mode $own_modes {
    foreach source [dict values $corners] {
      if {[file exists $handoff/$design/${design}_${mode}_[lindex $source 1].lib]} {
        set design_modes($design) $own_modes
      }
    }
  }
  foreach mode $design_modes($design) {
    if {$mode ni $modes} {
      lappend modes $mode
    }
  }
}

# Without a design by mode, the scenes are the corners
if {![llength $modes]} {
  set modes {{}}
}

# Scenes by mode and corner, each with the Liberty file of every design
set scenes {}
set files [list $::env(TECH_LEF) $::env(SC_LEF) $host $host_sdc]
foreach design $designs {
  lappend files $handoff/$design/$design.lef
}
foreach mode $modes {
  dict for {corner source} $corners {
    set scene [join [concat $mode $corner] _]
    set view [lindex $source 1]
    dict set scenes $scene kit [lindex $source 0]
    foreach design $designs {
      if {[llength $design_modes($design)]} {
        set file $handoff/$design/${design}_${mode}_$view.lib
      } else {
        set file $handoff/$design/${design}_$view.lib
      }
      dict set scenes $scene $design $file
      if {$file ni $files} {
        lappend files $file
      }
    }
  }
}
foreach file $files {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# LIBRARIES
# The kit's files and those of a design with one Liberty per corner are read
# again for each further mode, with a warning that the library exists.
define_corners {*}[dict keys $scenes]
set libraries {}
dict for {scene scene_files} $scenes {
  foreach lib $::env([dict get $scene_files kit]) {
    if {[catch {read_liberty -corner $scene $lib} message]} {
      stop "$lib does not read: $message"
    }
  }
  foreach design $designs {
    set lib [dict get $scene_files $design]
    set known [get_libs -quiet *]
    if {[catch {read_liberty -corner $scene $lib} message]} {
      stop "$lib does not read: $message"
    }
    set added [lmap library [get_libs *] {
      if {$library in $known} continue
      set library
    }]
    if {[llength $added] != 1} {
      stop "$lib gave [llength $added] libraries"
    }
    if {![dict exists $libraries $design $lib]} {
      dict set libraries $design $lib [lindex $added 0]
    }
  }
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}[lmap design $designs {set lef $handoff/$design/$design.lef}]] {
  if {[catch {read_lef $lef} message]} {
    stop "$lef does not read: $message"
  }
}

# PINS
# Every pin of the abstract must be a port of each of its Liberty files, with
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
  set compared {}
  dict for {file library} [dict get $libraries $design] {
    set name [file tail $file]
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL"} {
      fail "no cell $design in $name"
      continue
    }
    lappend compared $name
    set lib_pins [liberty_pins $cell]
    set missing {}
    set turned {}
    dict for {pin direction} $lef_pins {
      if {![dict exists $lib_pins $pin]} {
        lappend missing $pin
      } elseif {$direction ne "supply" && [dict get $lib_pins $pin] ne $direction} {
        lappend turned "$pin ($direction in the LEF, [dict get $lib_pins $pin] in the Liberty)"
      }
    }
    set extra {}
    foreach pin [dict keys $lib_pins] {
      if {![dict exists $lef_pins $pin]} {
        lappend extra $pin
      }
    }
    if {[llength $missing]} {
      fail "$design: [llength $missing] LEF pins not in $name: [lrange $missing 0 9]"
    }
    if {[llength $extra]} {
      fail "$design: [llength $extra] pins of $name not in the LEF: [lrange $extra 0 9]"
    }
    if {[llength $turned]} {
      fail "$design: [llength $turned] pins of $name differ in direction: [lrange $turned 0 4]"
    }
  }
  puts "handoff_read: $design has [dict size $lef_pins] pins in its LEF, compared with [join $compared {, }]"
}

# LINK
# The engine's Liberty sets no arc condition on scan_en or scan_mode, which
# the host leaves open, so the host's one SDC serves the scenes of every mode.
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
# clocks, late and early, in each scene. The slack is reported, not judged,
# since the host's flops take the clock at the engine's pin.
set reports $handoff/check
file mkdir $reports
set through {
  -to u_engine/req_ready clk
  -through u_engine/vec_valid clk
  -to u_engine/ring_out_ready ring_clk
  -through u_engine/ring_out_valid ring_clk
}
foreach scene [dict keys $scenes] {
  set report $reports/read_$scene.rpt
  file delete $report
  foreach {option pin clock} $through {
    foreach delay {max min} {
      set paths [find_timing_paths $option [get_pins $pin] -path_delay $delay -scenes $scene]
      if {![llength $paths]} {
        fail "no $delay path $option $pin in $scene"
        continue
      }
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set finish [get_full_name [get_property $path endpoint]]
      set launch [get_name [get_property $path startpoint_clock]]
      set capture [get_name [get_property $path endpoint_clock]]
      if {$pin ni [list $start $finish] || $launch ne $clock || $capture ne $clock} {
        fail "the $delay path $option $pin in $scene runs from $start ($launch) to $finish ($capture), not through the engine's arc of $clock"
        continue
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        fail "no slack on the $delay path $option $pin in $scene"
        continue
      }
      report_checks $option [get_pins $pin] -path_delay $delay -scenes $scene -format full_clock_expanded >> $report
      puts [format "handoff_read: %s %s %s to %s, slack %.1f ps" $scene $delay $start $finish $slack]
    }
  }
}

# RESULT
if {$failures} {
  puts "handoff_read: FAIL, $failures problems"
  exit 1
}
puts "handoff_read: PASS, reports in $reports"
