set block [ord::get_db_block]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $args"
  }
  return [lsort -dictionary $names]
}

proc edges_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die dy]]
lassign [edges_of u_tile_0] tile_0_left
lassign [edges_of u_tile_1] - tile_1_right
lassign [edges_of u_tile_2] tile_2_left
lassign [edges_of u_tile_3] - tile_3_right

# WEST EDGE
# The window stream is spread evenly over the edge in lane order, south to
# north, with the handshake in the middle, on a whole number of M4 tracks.
set window [ports win_tdata*]
set order [concat [lrange $window 0 255] {win_tvalid win_tlast win_tready} [lrange $window 256 end]]
set track 0.048
set spacing [expr {$track * floor(($die_height - 2.0) / [llength $order] / $track)}]
set y [expr {0.012 + $track * round(($die_height - $spacing * ([llength $order] - 1)) / 2 / $track)}]
foreach name $order {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y + $spacing}]
}

# EAST EDGE
set_io_pin_constraint -pin_names [ports req_* vec_*] -region right:*

# SOUTH EDGE
# The clock enters in the channel between the two middle tiles of the south
# row, so that its tree starts at the centre of the die.
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:$tile_1_right-$tile_2_left
set_io_pin_constraint -pin_names [ports scan_*] -region bottom:0-$tile_0_left
set_io_pin_constraint -pin_names [ports ring_*] -region bottom:$tile_3_right-$die_right
