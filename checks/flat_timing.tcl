proc fail {message} {
  puts "flat_timing $::env(FLAT_MODE) $::env(FLAT_CORNER): FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] flat_design.tcl]
set run flat_${mode}_$corner

# CLOCK PINS
# Every register, SRAM and clock gate must see a rising edge of clk or
# ring_clk at its clock pin. Without one, the paths into it are not timed and
# the slack would pass.
set clock_pins {top {} tiles {} SRAMs {} "clock gates" {}}
foreach cell [lsort -unique $clock_gate_cells] {
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name == $cell" *] {
    dict lappend clock_pins "clock gates" [get_pins [get_full_name $gate]/CLK]
  }
}
foreach pin [all_registers -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {$reference in $clock_gate_cells} {
    continue
  } elseif {$reference in $macro_cells} {
    dict lappend clock_pins SRAMs $pin
  } elseif {[string match u_tile_*/* [get_full_name $pin]]} {
    dict lappend clock_pins tiles $pin
  } else {
    dict lappend clock_pins top $pin
  }
}

set counts {}
set unclocked {}
dict for {group pins} $clock_pins {
  if {![llength $pins]} {
    fail "no clock pins among the $group"
  }
  set clocked 0
  foreach pin $pins {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[get_property $pin arrival_max_rise] > -1e20 && [get_property $pin arrival_min_rise] < 1e20
        && ("clk" in $clocks || "ring_clk" in $clocks)} {
      incr clocked
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  lappend counts "$group $clocked of [llength $pins]"
}
puts "clock pins with a rising clk or ring_clk arrival: [join $counts {, }]"
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins without a rising clk or ring_clk arrival, first [lindex $unclocked 0]"
}

# ANNOTATION
# Drivers whose net has no load, such as the clock tree's dummy loads, the
# unread window bits and the SRAM outputs that nothing reads, are left out.
# Every other driver, input ports too, must be annotated in full.
proc loaded {driver} {
  if {[string first / $driver] < 0} {
    set net [get_nets -quiet $driver]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet [get_full_name $net] -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

set annotation $reports/$run.annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set section ""
set counted {}
set missing {}
foreach line [split [read [open $annotation]] "\n"] {
  if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> section]} {
    lappend counted $section
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    if {[loaded $driver]} {
      lappend missing $driver
    }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    lappend missing $driver
  }
}
if {[llength $counted] != 2} {
  fail "unparsed annotation report $annotation"
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without full parasitics, first [lindex $missing 0] ($annotation)"
}

# PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/$run.setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/$run.hold_ends.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $reports/$run.setup.rpt
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 > $reports/$run.hold.rpt

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e20} {
    fail "no $check paths"
  }
}
set summary [format "setup %+.1f ps, hold %+.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
  fail "negative slack: $summary (paths in $reports/$run.*.rpt)"
}
puts "flat_timing $mode $corner: PASS $summary"
