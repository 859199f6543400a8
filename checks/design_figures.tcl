source $::env(PLATFORM_TCL)

proc fail {message} {
  puts "design_figures $::env(DESIGN_NAME) $::env(FIGURES_CORNER): FAIL $message"
  exit 1
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# INPUTS
set corner $::env(FIGURES_CORNER)
if {$corner ni {slow fast}} {
  fail "no corner '$corner', only slow and fast"
}
set libraries $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner])
set database $::env(RESULTS_DIR)/6_final.odb
set parasitics $::env(RESULTS_DIR)/6_final.spef
foreach file [list {*}$libraries $database $parasitics $::env(SDC_FILE)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set reports $::env(REPORTS_DIR)
file mkdir $reports

foreach lib $libraries {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# SLVT SHARE
# Fill, decap and tap cells are physical only and all RVT, so they are left
# out of the count.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells in $database"
}
set slvt_share [expr {100.0 * $slvt / $cells}]

# UTILIZATION
# Standard cells with taps, over the core less its macros.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# OUTLINE
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# CLOCKS
read_spef $parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_SCAN) 0
read_sdc $::env(SDC_FILE)

report_clock_skew -setup > $reports/figures_skew_setup_$corner.rpt
report_clock_skew -hold > $reports/figures_skew_hold_$corner.rpt
report_clock_latency > $reports/figures_latency_$corner.rpt

set clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    lappend clocks [get_name $clock]
  }
}
if {![llength $clocks]} {
  fail "no clock in $::env(SDC_FILE)"
}

set figures {}
foreach clock $clocks {
  foreach check {setup hold} {
    set text [read [open $reports/figures_skew_${check}_$corner.rpt]]
    if {![regexp "Clock $clock\n(?:\[^\n\]*\n)*?\\s*(-?\[0-9.\]+) $check skew" $text -> skew($check)]} {
      fail "no $check skew for $clock in $reports/figures_skew_${check}_$corner.rpt"
    }
  }
  set text [read [open $reports/figures_latency_$corner.rpt]]
  if {![regexp "Clock $clock\nrise -> rise\n(?:\[^\n\]*\n)*?\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency\n\\s*(-?\[0-9.\]+) skew" \
          $text -> earliest latest spread]} {
    fail "no rising insertion for $clock in $reports/figures_latency_$corner.rpt"
  }
  lappend figures [format "%s skew %.1f ps setup, %.1f ps hold, insertion %.1f to %.1f ps (spread %.1f)" \
    $clock $skew(setup) $skew(hold) $earliest $latest $spread]
}

# RESULT
set summary [format "slvt_share %.2f%% (%d of %d cells), utilization %.1f%%, outline %.2f x %.2f um (%.1f um2), %s" \
  $slvt_share $slvt $cells $utilization $die_width $die_height [expr {$die_width * $die_height}] [join $figures ", "]]
if {$slvt_share > 25.0} {
  fail "SLVT share above 25%: $summary"
}
puts "design_figures $::env(DESIGN_NAME) $corner: PASS $summary"
