source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# FLOORPLAN PICTURE
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Pads/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins/*" visible true
gui::set_display_controls "Nets/*" visible false
save_image -resolution 0.25 $reports/floorplan.png

gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.25 $reports/placement.png

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $reports/place_worst_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $reports/place_worst_paths.rpt

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose

# ROTATOR CUT
# Nets whose horizontal guides cross a vertical line through each bank-pair
# channel and through the rotator column, counted over the spine.
set tile [[ord::get_db] findMaster kabru_tile]
set core [$block getCoreArea]
set spine_bottom [expr {[$core yMin] + [$tile getHeight]}]
set spine_top [expr {[$core yMax] - [$tile getHeight]}]
set cuts {}
foreach inst [$block getInsts] {
  if {[regexp {set[^0-9]{0,3}0.*bank[^0-9]{0,3}([0-9]+)} [$inst getName] -> bank] && $bank % 2 == 0} {
    lappend cuts [list "pair $bank/[expr {$bank + 1}] channel" [expr {[[$inst getBBox] xMax] + [ord::microns_to_dbu 6.0]}]]
  }
}
lappend cuts [list "rotator column" [expr {([$core xMin] + [$core xMax]) / 2}]]

set layers {M2 M4 M6}
foreach cut [lsort -integer -index 1 $cuts] {
  lassign $cut label x
  set crossing [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer in $layers && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMax] > $spine_bottom && [$box yMin] < $spine_top} {
        lappend seen $layer
      }
    }
    foreach layer [lsort -unique $seen] {
      dict incr crossing $layer
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $crossing]]
  puts [format "Cut at %.1f um (%s): %d net crossings %s" [microns $x] $label $total $crossing]
}

# CONGESTION PICTURE
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.25 $reports/congestion.png
