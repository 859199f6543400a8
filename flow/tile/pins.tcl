set block [ord::get_db_block]

proc bus {block name} {
  set bits {}
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ORDER, WEST TO EAST
# Window and reference pixels alternate, since lane j pairs reference pixel i
# with window pixel i + j. Outputs and control follow.
set window [bus $block in_window]
set reference [bus $block in_reference]
set order {}
for {set pixel 0} {8 * $pixel < [llength $window]} {incr pixel} {
  lappend order {*}[lrange $window [expr {8 * $pixel}] [expr {8 * $pixel + 7}]]
  lappend order {*}[lrange $reference [expr {8 * $pixel}] [expr {8 * $pixel + 7}]]
}
lappend order out_valid {*}[bus $block out_cost] {*}[bus $block out_lane]
lappend order in_valid in_first in_last {*}[bus $block penalty] rst_n
lappend order scan_en {*}[bus $block scan_in] {*}[bus $block scan_out]

# The clock enters at the middle of the edge, so that the tree starts at the
# centre of the long axis.
set order [linsert $order [expr {[llength $order] / 2}] clk]

set named [lsort $order]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
if {$named ne $ports} {
  error "pin order and ports differ: [llength $named] named, [llength $ports] ports"
}

# NORTH EDGE
# A pin on a horizontal edge needs a vertical layer, and M5 is the highest
# below the M6 limit. Pins stand a whole number of tracks apart, centred.
set layer [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set die [$block getDieArea]
set spacing [expr {$pitch * ([$die dx] / [llength $order] / $pitch)}]
set x [expr {$first + $pitch * (([$die dx] - $spacing * ([llength $order] - 1)) / 2 / $pitch)}]
set dbu [$block getDbUnitsPerMicron]
set length 0.24
set y [expr {double([$die yMax]) / $dbu - $length / 2}]

foreach name $order {
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size [list [expr {double([$layer getWidth]) / $dbu}] $length] -force_to_die_boundary
  incr x $spacing
}
