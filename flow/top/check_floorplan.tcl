set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/kabru_me/results/3_2_place_iop.odb"}]
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/top/config.mk"}]
set tile_config flow/tile/config.mk
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# RULES
set tiles_per_row 4
set bank_pairs 8
set reference_count 2
set tile_channel_limit 12.0
set rotator_width 40.0
set max_routing_layer M7
set min_routing_layers {M1 M2}
set supply_pin_layer M9
set pin_sides {
  win_* west
  req_* east
  vec_* east
  ring_* south
  scan_* south
  clk south
  rst_n south
}

# Macros are snapped to the M3 tracks, so a reference buffer's inner edge
# may stand up to one pitch inside the column's nominal 40 um.
set track_layer M3

set passed 0
set failed 0
source [file join [file dirname [info script]] .. common check_procs.tcl]

proc off {items} {
  return [expr {[llength $items] ? "; [llength $items] off: [join [lrange $items 0 4] {, }]" : ""}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc extent {inst} {
  set box [$inst getBBox]
  return "[microns [$box xMin]] to [microns [$box xMax]] um"
}

# The side of a macro that each signal pin lies nearest to, once placed.
proc pin_sides_of {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    dict incr sides [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  }
  return [lsort [dict keys $sides]]
}

proc overlaps {inst x_min y_min x_max y_max} {
  set box [$inst getBBox]
  return [expr {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max}]
}

# SETTINGS
set settings [settings_of $config {MIN_ROUTING_LAYER MAX_ROUTING_LAYER}]
set tile_master [dict get [settings_of $tile_config DESIGN_NAME] DESIGN_NAME]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]

# LAYOUT
if {![file exists $odb]} {
  puts "FAIL layout: $odb does not exist"
  puts "$passed passed, [incr failed] failed"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach name [list $min_layer $max_layer $track_layer $supply_pin_layer] {
  if {[$tech findLayer $name] eq "NULL"} {
    error "no layer $name in the technology"
  }
}
set min_level [[$tech findLayer $min_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]

# MACROS
set tiles {}
set banks {}
set references {}
set macros {}
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
  set name [$inst getName]
  set has_set [regexp -nocase {set[^0-9a-z]{0,3}([0-9]+)} $name -> set_index]
  if {[$master getName] eq $tile_master} {
    lappend tiles $inst
  } elseif {$has_set && [regexp -nocase {bank[^0-9a-z]{0,3}([0-9]+)} $name -> bank]} {
    dict lappend banks $bank [list $set_index $inst]
  } elseif {$has_set && [string match -nocase *reference* $name]} {
    dict lappend references $set_index $inst
  }
}
set bank_count [llength [concat {*}[dict values $banks]]]
verdict macros [expr {[llength $tiles] == 2 * $tiles_per_row && $bank_count == 2 * $bank_pairs
    && [llength [concat {*}[dict values $references]]] == $reference_count && ![llength $loose]}] \
  "[llength $tiles] tiles, $bank_count banks, [llength [concat {*}[dict values $references]]] reference buffers,\
 [llength $macros] macros in all, fixed[off $loose]"

# TILES
# The rows are told apart by the die's middle, and the spine is what lies
# between them.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {south {} north {}}
foreach tile $tiles {
  set box [$tile getBBox]
  dict lappend rows [expr {[$box yMin] + [$box yMax] < 2 * $middle ? "south" : "north"}] $tile
}
set wanted_orient {south R0 north MX}
set toward_spine {south north north south}
set turned {}
set facing {}
foreach row {south north} {
  foreach tile [dict get $rows $row] {
    if {[$tile getOrient] ne [dict get $wanted_orient $row]} {
      lappend turned "[$tile getName] [$tile getOrient] in the $row row"
    }
    set sides [pin_sides_of $tile]
    if {$sides ne [list [dict get $toward_spine $row]]} {
      lappend facing "[$tile getName] pins [join $sides ,]"
    }
  }
}
verdict "tile rows" [expr {[llength [dict get $rows south]] == $tiles_per_row && [llength [dict get $rows north]] == $tiles_per_row}] \
  "[llength [dict get $rows south]] south, [llength [dict get $rows north]] north, wanted $tiles_per_row each"
verdict "tile orientation" [expr {![llength $turned]}] "wanted R0 in the south row and MX in the north[off $turned]"
verdict "tile pins" [expr {![llength $facing] && [llength $tiles]}] "wanted toward the spine[off $facing]"

# CHANNELS
set widths {}
set wide {}
foreach row {south north} {
  set row_tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
  for {set index 1} {$index < [llength $row_tiles]} {incr index} {
    set west [lindex $row_tiles [expr {$index - 1}]]
    set east [lindex $row_tiles $index]
    set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend widths $width
    if {$width <= 0 || $width > $tile_channel_limit} {
      lappend wide "[$west getName] to [$east getName] $width um"
    }
  }
}
verdict "tile channels" [expr {![llength $wide] && [llength $widths]}] \
  "$widths um, wanted above 0 and at most $tile_channel_limit um[off $wide]"

# SPINE
set spine_bottom [$die yMin]
foreach tile [dict get $rows south] {
  set spine_bottom [expr {max($spine_bottom, [[$tile getBBox] yMax])}]
}
set spine_top [$die yMax]
foreach tile [dict get $rows north] {
  set spine_top [expr {min($spine_top, [[$tile getBBox] yMin])}]
}

# ROTATOR COLUMN
set grid [$block findTrackGrid [$tech findLayer $track_layer]]
if {$grid eq "NULL"} {
  error "no $track_layer track grid"
}
set positions [$grid getGridX]
set slack [expr {[lindex $positions 1] - [lindex $positions 0]}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set column_left [expr {$centre - round($rotator_width * $dbu / 2)}]
set column_right [expr {$centre + round($rotator_width * $dbu / 2)}]
set inside {}
foreach inst $macros {
  if {[overlaps $inst [expr {$column_left + $slack}] $spine_bottom [expr {$column_right - $slack}] $spine_top]} {
    lappend inside "[$inst getName] at [extent $inst]"
  }
}
verdict "rotator column" [expr {![llength $inside] && $spine_top > $spine_bottom}] \
  "x [microns $column_left] to [microns $column_right] um, y [microns $spine_bottom] to [microns $spine_top] um,\
 wanted free of macros[off $inside]"

set misplaced {}
foreach {set_index orient side} {0 MY east 1 R0 west} {
  if {![dict exists $references $set_index]} {
    lappend misplaced "set $set_index missing"
    continue
  }
  foreach reference [dict get $references $set_index] {
    set box [$reference getBBox]
    set beside [expr {$side eq "east" ? [$box xMax] <= $column_left + $slack : [$box xMin] >= $column_right - $slack}]
    if {[$reference getOrient] ne $orient || [pin_sides_of $reference] ne $side || !$beside} {
      lappend misplaced "set $set_index [$reference getOrient] at [extent $reference], pins [join [pin_sides_of $reference] ,]"
    }
  }
}
verdict "reference buffers" [expr {![llength $misplaced]}] \
  "wanted set 0 MY west of the column and set 1 R0 east of it, pins facing in[off $misplaced]"

# BANK PAIRS
# Set 0's bank is mirrored so that its pins face set 1's across the pair
# channel, which no other macro may enter.
set unpaired {}
set pair_widths {}
foreach bank [lsort -integer [dict keys $banks]] {
  set pair [lsort -index 0 -integer [dict get $banks $bank]]
  if {[lsort -integer [lmap item $pair {lindex $item 0}]] ne {0 1}} {
    lappend unpaired "bank $bank sets [lmap item $pair {lindex $item 0}]"
    continue
  }
  set west [lindex $pair 0 1]
  set east [lindex $pair 1 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set problems {}
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend problems "orientations [$west getOrient], [$east getOrient]"
  }
  if {[pin_sides_of $west] ne "east" || [pin_sides_of $east] ne "west"} {
    lappend problems "pins [join [pin_sides_of $west] ,] and [join [pin_sides_of $east] ,]"
  }
  if {[$west_box yMin] != [$east_box yMin] || [$east_box xMin] <= [$west_box xMax]} {
    lappend problems "set 1 at [extent $east] not level with and east of set 0 at [extent $west]"
  } else {
    lappend pair_widths [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    foreach inst $macros {
      if {[overlaps $inst [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]} {
        lappend problems "[$inst getName] in the channel"
      }
    }
  }
  if {[llength $problems]} {
    lappend unpaired "bank $bank: [join $problems {, }]"
  }
}
verdict "bank pairs" [expr {![llength $unpaired] && [dict size $banks] == $bank_pairs}] \
  "[dict size $banks] pairs across [lsort -unique -real $pair_widths] um, wanted set 0 MY facing set 1 R0[off $unpaired]"

# PINS
set counts {}
set wrong_side {}
set wrong_layer {}
set unknown {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend wrong_side "$name unplaced"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend wrong_layer "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} {
      set side $wanted
      dict incr counts "$pattern $side"
      break
    }
  }
  if {$side eq ""} {
    lappend unknown $name
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edges {}
      foreach {edge touches} [list \
          west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
          south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] {
        if {$touches} {
          lappend edges $edge
        }
      }
      if {$edges ne $side} {
        lappend wrong_side "$name on [expr {[llength $edges] ? [join $edges ,] : "no edge"}]"
      }
      set layer [$box getTechLayer]
      dict set layers [$layer getName] 1
      set across [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
      if {[$layer getRoutingLevel] < $min_level || [$layer getRoutingLevel] > $max_level || [$layer getDirection] ne $across} {
        lappend wrong_layer "$name on [$layer getName] at the $side edge"
      }
    }
  }
}
set sorted [join [lmap {key count} $counts {lassign $key pattern side; string cat "$count $pattern $side"}] {, }]
if {[llength $unknown]} {
  append sorted "; no rule for [join [lrange $unknown 0 4] {, }]"
}
verdict "pin sides" [expr {![llength $wrong_side] && ![llength $unknown] && [dict size $counts]}] "$sorted[off $wrong_side]"
verdict "pin layers" [expr {![llength $wrong_layer] && [dict size $layers]}] \
  "signal pins on [lsort [dict keys $layers]], wanted $min_layer to $max_layer and across their edge,\
 supply pins wanted on $supply_pin_layer[off $wrong_layer]"

# ROUTING LAYERS
# Every macro pin must lie within the top's routing layers.
set macro_layers {}
foreach master [lsort -unique [lmap inst $macros {$inst getMaster}]] {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict set macro_layers [$layer getName] [$layer getRoutingLevel]
        }
      }
    }
  }
}
set unreachable [dict keys [dict filter $macro_layers script {name level} {expr {$level < $min_level || $level > $max_level}}]]
verdict "routing layers" [expr {$max_layer eq $max_routing_layer && $min_layer in $min_routing_layers
    && [dict size $macro_layers] && ![llength $unreachable]}] \
  "$min_layer to $max_layer, wanted $max_routing_layer at the top and [join $min_routing_layers { or }] at the bottom;\
 macro pins on [lsort [dict keys $macro_layers]][off $unreachable]"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
