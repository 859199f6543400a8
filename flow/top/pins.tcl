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
lassign [edges_of u_tile_0] tile_0_left
lassign [edges_of u_tile_1] - tile_1_right
lassign [edges_of u_tile_2] tile_2_left
lassign [edges_of u_tile_3] - tile_3_right

# WEST EDGE
set_io_pin_constraint -pin_names [ports win_*] -region left:*

# EAST EDGE
set_io_pin_constraint -pin_names [ports req_* vec_*] -region right:*

# SOUTH EDGE
# The clock enters in the channel between the two middle tiles of the south
# row, so that its tree starts at the centre of the die.
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:$tile_1_right-$tile_2_left
set_io_pin_constraint -pin_names [ports scan_*] -region bottom:0-$tile_0_left
set_io_pin_constraint -pin_names [ports ring_*] -region bottom:$tile_3_right-$die_right
