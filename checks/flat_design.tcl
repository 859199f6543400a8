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
foreach lib [concat $libraries $srams] {
  read_liberty $lib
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
read_sdc $::env(SDC_FILE)
