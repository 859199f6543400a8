suppress_msg 1212

# INPUTS
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set corner_libraries {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES}
set mode_scan {func 0 shift 1}
if {![dict exists $corner_libraries $corner]} {
  fail "no corner '$corner', only [dict keys $corner_libraries]"
}
if {![dict exists $mode_scan $mode]} {
  fail "no mode '$mode', only [dict keys $mode_scan]"
}
set top_results $::env(RESULTS_DIR)
set tile_results $::env(TILE_RESULTS_DIR)
set libraries $::env([dict get $corner_libraries $corner])

# The SRAMs have a typical view only, which serves every corner under the
# SDC's 10% derate. The tile's own views stay out, since the tile is timed
# from its netlist.
set srams [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) *kabru_tile*]
if {![llength $srams]} {
  fail "no SRAM Liberty in ADDITIONAL_LIBS"
}
foreach file [list {*}$libraries {*}$srams $top_results/6_final.v $top_results/6_final.spef \
                $tile_results/6_final.v $tile_results/6_final.spef $::env(SDC_FILE)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set reports $::env(REPORTS_DIR)
file mkdir $reports

# LIBRARIES
# The files that hold clock gates are read from copies in the reports folder.
set liberty_copies $reports/liberty
file mkdir $liberty_copies
set clock_gate_cells {}
foreach lib $libraries {
  set channel [open $lib]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set gates [regexp -all -inline {cell \(([^)]+)\) \{[^{}]*clock_gating_integrated_cell} $text]
  if {![llength $gates]} {
    read_liberty $lib
    continue
  }
  foreach {match cell} $gates {
    lappend clock_gate_cells $cell
  }

  # In sta this fall arc's condition, true whenever ENA or SE is 1, disables the gate's unconditional rise arc.
  set mended [regsub -all {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended != [llength $gates] / 2} {
    fail "$mended conditional fall arcs for the [expr {[llength $gates] / 2}] clock gates in $lib"
  }
  set copy $liberty_copies/[regsub {\.gz$} [file tail $lib] {}]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
if {![llength $clock_gate_cells]} {
  fail "no clock gate in the $corner libraries"
}
set cell_libraries [get_libs *]
foreach lib $srams {
  read_liberty $lib
}
set macro_cells {}
foreach library [get_libs *] {
  if {$library ni $cell_libraries} {
    lappend macro_cells {*}[get_name [get_lib_cells [get_name $library]/*]]
  }
}

# NETLISTS
read_verilog $tile_results/6_final.v
read_verilog $top_results/6_final.v
link_design -no_black_boxes $::env(DESIGN_NAME)

set tiles [get_cells -quiet u_tile_*]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tile instances (u_tile_*) in $top_results/6_final.v, not 8"
}

# A bus bit connected by an escaped name (.\in_window[0]) matches no port of
# the tile's module and is dropped with only a warning, so every port bit of
# the module must show up as a connected pin on every copy.
set ports [[[lindex $tiles 0] cell] port_iterator]
set bits 0
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      $members next
      incr bits
    }
    $members finish
  } else {
    incr bits
  }
}
$ports finish
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fail "[get_name $tile] is a leaf cell, not the tile's netlist"
  }
  set pins [llength [get_pins -quiet [get_name $tile]/*]]
  if {$pins != $bits} {
    fail "[get_name $tile] has $pins connected pins of the module's $bits port bits"
  }
}

# PARASITICS
# The extraction rules hold a single corner, so the flow's SPEF serves all
# three. Each tile copy takes the tile's SPEF under its own instance.
read_spef $top_results/6_final.spef
foreach tile $tiles {
  read_spef -path [get_name $tile] $tile_results/6_final.spef
}

# CONSTRAINTS
# The mode is selected as the sign-off configuration does, by SIGNOFF_SCAN.
set ::env(SIGNOFF_SCAN) [dict get $mode_scan $mode]
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# which sign-off takes over the top's own registers, with each tile and SRAM
# as one cell. Here that mean would also take in every flop of the eight
# tiles, which pulls it early and picks a tile flop as the reference. The
# clock pins of the tiles' registers and of the SRAMs are held at 0 while the
# SDC is read, so they get no clock arrival and stay out of the mean. A
# disabled pin would still get its arrival.
set inner_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[string match u_tile_*/* [get_full_name $pin]] || [get_property $instance ref_name] in $macro_cells} {
    lappend inner_clock_pins $pin
  }
}
if {![llength $inner_clock_pins]} {
  fail "no register clock pins in the tiles or SRAMs"
}
set_case_analysis 0 $inner_clock_pins
read_sdc $::env(SDC_FILE)
unset_case_analysis $inner_clock_pins

# Every reference pin of a port delay must be on one of the top's own registers.
set constraints $reports/flat_${mode}_$corner.sdc
write_sdc -no_timestamp $constraints
set references {}
foreach line [split [read [open $constraints]] "\n"] {
  if {[regexp {^set_(input|output)_delay .* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction name]} {
    dict set references $name 1
  }
}
if {![dict size $references]} {
  fail "no port delay with a reference pin in $constraints"
}
foreach name [dict keys $references] {
  set pin [get_pins $name]
  if {$pin in $inner_clock_pins} {
    fail "port delays count from $name, inside a tile or an SRAM ($constraints)"
  }
  puts [format "port delays count from %s, clock arrival %.1f to %.1f ps" $name \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
