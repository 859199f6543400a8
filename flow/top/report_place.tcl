source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# PICTURES
set quiet {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Tracks/* false}
  -display_option {{Misc/Detailed view} true}}
save_image -resolution 0.4 {*}$quiet -display_option {Instances/StdCells/* false} $reports/floorplan.png
save_image -resolution 0.4 {*}$quiet -display_option {Instances/StdCells/* true} $reports/placement.png

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $reports/place_worst_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $reports/place_worst_paths.rpt

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose

# ROTATOR CUT
# Nets whose horizontal guides cross a vertical line through the middle of
# each column of banks and of each reference buffer, over the spine.
set tile [[ord::get_db] findMaster kabru_tile]
set core [$block getCoreArea]
set spine_bottom [expr {[$core yMin] + [$tile getHeight]}]
set spine_top [expr {[$core yMax] - [$tile getHeight]}]
set cuts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$master eq "fakeram_256x128"} {
    lappend cuts [list "reference buffer" $middle]
  } elseif {$master eq "fakeram7_64x256" && [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    lappend cuts [list "bank [$inst getName]" $middle]
  }
}
lappend cuts [list "rotator column" [expr {([$core xMin] + [$core xMax]) / 2}]]

set layers {M2 M4 M6}
foreach cut [lsort -integer -index 1 $cuts] {
  lassign $cut label x
  set nets 0
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer in $layers && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMax] > $spine_bottom && [$box yMin] < $spine_top} {
        lappend seen [list $layer [$box yMin]]
      }
    }
    set seen [lsort -unique $seen]
    if {[llength $seen]} {
      incr nets
    }
    foreach wire $seen {
      dict incr wires [lindex $wire 0]
    }
  }
  puts [format "Cut at %.1f um (%s): %d nets, wires by layer %s" [microns $x] $label $nets $wires]
}

# CONGESTION PICTURE
# The router's heat map is built only inside the GUI, so the picture is taken
# there.
gui::show "
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  gui::fit
  save_image -resolution 0.4 $reports/congestion.png
" false
