set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return $found
}

# Set, bank, level and tile numbers come from the hierarchical name, whatever
# the separators and brackets that synthesis left in it.
proc index_in {inst word} {
  if {![regexp -nocase "${word}\[^0-9a-z\]{0,3}(\[0-9\]+)" [$inst getName] -> index]} {
    error "no $word number in [$inst getName]"
  }
  return $index
}

# VERTICAL TRACKS
# A macro blocks M1 to M4 over its whole outline. Where its edge fell 30 nm
# inside the last free M1/M3 track, as at bank g_set[1].g_bank[3] in the fifth
# pass, the router used that track and the M2 enclosure of its via stood 16 nm
# from the macro, one spacing marker that rerouting did not clear. Every
# macro's west edge therefore sits 3 nm east of a vertical track, which leaves
# that track blocked and the next one 39 nm out. The east edges then lie 11,
# 17 and 33 nm short of the next track for the banks, the other SRAMs and the
# tile, each either blocked or clear of a via's enclosure.
set tech [[ord::get_db] getTech]
set track_x {}
foreach layer {M1 M3} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    error "no $layer track grid before macro placement"
  }
  set positions [$grid getGridX]
  lappend track_x [list [lindex $positions 0] [expr {[lindex $positions 1] - [lindex $positions 0]}]]
}
if {[lindex $track_x 0] ne [lindex $track_x 1]} {
  error "M1 and M3 tracks differ: $track_x"
}
lassign [lindex $track_x 0] ::track_origin ::track_pitch

proc on_track {x} {
  set dbu [ord::microns_to_dbu $x]
  set steps [expr {round(double($dbu - $::track_origin - 3) / $::track_pitch)}]
  return [ord::dbu_to_microns [expr {$::track_origin + 3 + $steps * $::track_pitch}]]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [on_track $x] $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# CORE
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set centre [expr {($core_left + $core_right) / 2}]

# TILES
# Four tiles in R0 along the south edge and four in MX along the north edge,
# so that every tile's pins face the spine.
lassign [size_of kabru_tile] tile_width tile_height
set tile_gap 12.0
set row_left [expr {$centre - (4 * $tile_width + 3 * $tile_gap) / 2}]
if {$row_left < $core_left} {
  error "four tiles with 12 um channels need [expr {4 * $tile_width + 3 * $tile_gap}] um of core width"
}

# place_macro puts the tile's M5 pins on the 48 nm M5 tracks, so a tile's
# x must also be a multiple of 48 nm. The row starts where both grids agree,
# and the step is rounded down to their 144 nm common pitch, which keeps the
# channels under 12 um (the fifth pass had 12.024 um).
set pin_pitch 48
set divisor $pin_pitch
set rest $::track_pitch
while {$rest} {
  lassign [list $rest [expr {$divisor % $rest}]] divisor rest
}
set common_pitch [expr {$pin_pitch * $::track_pitch / $divisor}]
set start [ord::microns_to_dbu $row_left]
while {[ord::microns_to_dbu [on_track [ord::dbu_to_microns $start]]] != $start || $start % $pin_pitch} {
  incr start
}
set row_left [ord::dbu_to_microns $start]
set tile_step [ord::dbu_to_microns [expr {int([ord::microns_to_dbu [expr {$tile_width + $tile_gap}]] / $common_pitch) * $common_pitch}]]

foreach tile [macros_of kabru_tile 8] {
  set t [index_in $tile tile]
  set x [expr {$row_left + ($t % 4) * $tile_step}]
  if {$t < 4} {
    place $tile $x $core_bottom R0
  } else {
    place $tile $x [expr {$core_top - $tile_height}] MX
  }
}

# SPINE
# The two bank rows meet in the middle of the spine, and what is left above
# and below them is the macro-free channel for the tile buses. A bank's
# lowest pin lies 0.048 um above its edge, and with the rows abutting the
# first pass's router left nine M4 spacing markers between such a pin's wire
# and the bank below, so the rows stand 1.08 um apart.
lassign [size_of fakeram7_64x256] bank_width bank_height
set bank_row_gap 1.08
set spine_bottom [expr {$core_bottom + $tile_height}]
set spine_top [expr {$core_top - $tile_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set channel [expr {($spine_top - $spine_bottom - $bank_row_gap) / 2 - $bank_height}]
if {$channel < 20.0} {
  error "tile-bus channels of [format %.2f $channel] um are below 20 um"
}
puts [format "Spine %.2f um, tile-bus channels %.2f um" [expr {$spine_top - $spine_bottom}] $channel]

# ROTATOR COLUMN
# The column holds the read registers, the reference register and the
# rotator, with the reference buffers on either side facing into it.
set rotator_width 40.0
set rotator_left [expr {$centre - $rotator_width / 2}]
set rotator_right [expr {$centre + $rotator_width / 2}]
lassign [size_of fakeram_256x128] reference_width reference_height
set reference_bottom [expr {$spine_middle - $reference_height / 2}]

foreach reference [macros_of fakeram_256x128 2] {
  if {[index_in $reference set] == 0} {
    place $reference [expr {$rotator_left - $reference_width}] $reference_bottom MY
  } else {
    place $reference $rotator_right $reference_bottom R0
  }
}

# BANK PAIRS
# Bank b of set 0 (MY) faces bank b of set 1 (R0) across the pair channel, so
# that both pin edges line it. Pairs 0 to 3 sit west of the rotator column and
# 4 to 7 east, two pairs to a column.
set pair_channel 12.0
set column_gap 10.0
set reference_gap 2.0
set pair_width [expr {2 * $bank_width + $pair_channel}]
set inner_west [expr {$rotator_left - $reference_width - $reference_gap - $pair_width}]
set inner_east [expr {$rotator_right + $reference_width + $reference_gap}]
set column_left [list \
  [expr {$inner_west - $column_gap - $pair_width}] \
  $inner_west \
  $inner_east \
  [expr {$inner_east + $pair_width + $column_gap}]]
set bank_bottom [expr {$spine_middle - $bank_row_gap / 2 - $bank_height}]

foreach bank [macros_of fakeram7_64x256 16] {
  set b [index_in $bank bank]
  set left [lindex $column_left [expr {$b / 2}]]
  set y [expr {$bank_bottom + ($b % 2) * ($bank_height + $bank_row_gap)}]
  if {[index_in $bank set] == 0} {
    place $bank $left $y MY
  } else {
    place $bank [expr {$left + $bank_width + $pair_channel}] $y R0
  }
}

# VECTOR FIELDS
# Level 2 above level 1, pins facing west to the sequencer, clear of the east
# pins so that the port registers can sit at the edge. The two stand apart
# like the bank rows, since level 2's lowest pin met level 1's edge in the
# second pass's last router marker.
lassign [size_of fakeram_256x64] field_width field_height
set field_left [expr {$core_right - 24.0 - $field_width}]

foreach field [macros_of fakeram_256x64 2] {
  if {[index_in $field field] == 2} {
    place $field $field_left [expr {$spine_middle + $bank_row_gap / 2}] R0
  } else {
    place $field $field_left [expr {$spine_middle - $bank_row_gap / 2 - $field_height}] R0
  }
}

# place_macro snaps a macro to its pin layer's tracks, which must not have
# moved any west edge off its place beside a vertical track.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ([[$inst getBBox] xMin] - $::track_origin - 3) % $::track_pitch} {
    error "[$inst getName] has its west edge at [microns [[$inst getBBox] xMin]] um, off the track grid"
  }
}

# WINDOW WRITER
# The writer's registers but the write data are held west of the first bank
# column, next to the window pins. The write data register drives all
# eighteen macros and is left to the placer. Left free, the placer drew its state 530 um east towards the
# queues whose conditions it reads, and win_tvalid then crossed the die before
# its first gate. Those conditions come from registers and have the whole
# cycle to travel west.
set writer_right [expr {[lindex $column_left 0] - 4.0}]
set region [odb::dbRegion_create $block writer_region]
odb::dbBox_create $region [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $spine_bottom] \
  [ord::microns_to_dbu $writer_right] [ord::microns_to_dbu $spine_top]
set group [odb::dbGroup_create $region writer_group]
set writer_registers 0
foreach inst [$block getInsts] {
  if {[string match u_window_writer.* [$inst getName]] && ![string match u_window_writer.write_data* [$inst getName]]} {
    $group addInst $inst
    incr writer_registers
  }
}
if {$writer_registers < 700} {
  error "only $writer_registers window writer registers found"
}
puts [format "Window writer: %d registers west of x = %.1f um" $writer_registers $writer_right]
