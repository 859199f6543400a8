set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_procs.tcl]

# ORFS sources a hook inside a procedure, and trunk reads these two.
global trunk_cell repeater_spacing
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_L
set feed_cell BUFx4f_ASAP7_75t_L
set repeater_spacing 50.0

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc nearest_hub {hubs names point} {
  set best ""
  foreach hub $names {
    if {$best eq "" || [distance $point [lindex [dict get $hubs $hub] 1]] < [distance $point [lindex [dict get $hubs $best] 1]]} {
      set best $hub
    }
  }
  return $best
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Repeaters from one point to another, along the row first, at most the
# repeater spacing apart, which keeps them clear of the 60 um limit of the
# repair after the tree. The last one stands at the end point. The side hubs
# thus reach the die's edges along the tile-bus channels, clear of the banks.
proc trunk {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$run + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $::repeater_spacing)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $run} {
      set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]]
    }
    set net [clock_buffer ${name}_$stage $::trunk_cell $point $net]
  }
  return $net
}

# SINKS
set clock_net [[$block findBTerm clk] getNet]
set tiles {}
set srams {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "kabru_tile"} {
    lappend tiles $iterm
  } elseif {[$master isBlock]} {
    lappend srams $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "clk: [llength $tiles] tiles, [llength $srams] SRAMs, [llength $gates] clock gates, [llength $registers] free registers"
if {[llength $tiles] != 8} {
  error "expected 8 tile clock pins on clk, found [llength $tiles]"
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# CLOCK GATES
# Each gate becomes an ICGx3 and stands at the centroid of its registers, so
# that its branch is built from the gate down like a free one.
set stronger [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach iterm $gates {
  set gate [$iterm getInst]
  $gate swapMaster $stronger
  set points {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend points [pin_xy $sink]
    }
  }
  lassign [centroid $points] x y
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# FLOORPLAN POINTS
set tile_pins {}
foreach iterm $tiles {
  if {![regexp {tile_([0-9]+)$} [[$iterm getInst] getName] -> index]} {
    error "no tile number in [[$iterm getInst] getName]"
  }
  dict set tile_pins $index [pin_xy $iterm]
}
set bank_left 1e9
set bank_right 0.0
set bank_bottom 1e9
set bank_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lassign [box_of $inst] left bottom right top
    set bank_left [expr {min($bank_left, $left)}]
    set bank_right [expr {max($bank_right, $right)}]
    set bank_bottom [expr {min($bank_bottom, $bottom)}]
    set bank_top [expr {max($bank_top, $top)}]
  }
}
set south_tile_top 0.0
set north_tile_bottom 1e9
foreach iterm $tiles {
  lassign [box_of [$iterm getInst]] - bottom - top
  if {$top < $bank_bottom} {
    set south_tile_top [expr {max($south_tile_top, $top)}]
  } else {
    set north_tile_bottom [expr {min($north_tile_bottom, $bottom)}]
  }
}
set south_channel [expr {($south_tile_top + $bank_bottom) / 2}]
set north_channel [expr {($bank_top + $north_tile_bottom) / 2}]
set die [$block getDieArea]
set centre_x [expr {[microns [$die xMin]] + [microns [$die dx]] / 2}]
set centre_y [expr {($south_channel + $north_channel) / 2}]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set port_x [microns $port_x]
set port_y [microns $port_y]

# TRUNK
# The trunk enters the south tile-bus channel, runs up the rotator column to
# the centre and on to the north channel, and branches along both channels
# to the four pairs of tiles. The channel hubs stand one repeater from the
# centre, so that the rotator's read registers share most of the tiles'
# path.
set south_y [expr {max($south_channel, $centre_y - $repeater_spacing)}]
set north_y [expr {min($north_channel, $centre_y + $repeater_spacing)}]
set root [clock_buffer clock_root $trunk_cell [list $port_x [expr {$port_y + 2.0}]] $clock_net]
set hubs {}
proc add_hub {hubs_name name parent point} {
  upvar $hubs_name hubs
  lassign [dict get $hubs $parent] net from length
  set net [trunk clock_$name $net $from $point]
  dict set hubs $name [list $net $point [expr {$length + [distance $from $point]}]]
}
dict set hubs port [list $root [list $centre_x $port_y] 0.0]
add_hub hubs south port [list $centre_x $south_y]
add_hub hubs centre south [list $centre_x $centre_y]
add_hub hubs north centre [list $centre_x $north_y]
foreach {name y pairs} [list south $south_y {{0 1} {2 3}} north $north_y {{4 5} {6 7}}] {
  foreach pair $pairs side {west east} {
    set x [expr {([lindex [dict get $tile_pins [lindex $pair 0]] 0] + [lindex [dict get $tile_pins [lindex $pair 1]] 0]) / 2}]
    add_hub hubs $name$side $name [list $x $y]
  }
}
dict unset hubs port

# Each tile's clock pin gets a chain of its own from its channel's hub, so
# that the tiles, which need the edge earliest, pass no hub of the
# registers.
foreach iterm $tiles {
  regexp {tile_([0-9]+)$} [[$iterm getInst] getName] -> index
  lassign [pin_xy $iterm] x y
  if {$y < $centre_y} {
    set hub south
  } else {
    set hub north
  }
  lassign [dict get $hubs $hub] net from
  $iterm connect [trunk clock_tile_$index $net $from [list $x $y]]
}

# The window writer's registers west of the first bank column and the queues
# east of the last one get a hub each, from the hub of the H that gives the
# shortest path from the port. The east side has one hub for the south half
# and one for the north half.
set west {}
set east_south {}
set east_north {}
foreach iterm [concat $registers $gates $srams] {
  lassign [pin_xy $iterm] x y
  if {$x < $bank_left} {
    lappend west [list $x $y]
  } elseif {$x > $bank_right} {
    if {$y < $centre_y} {
      lappend east_south [list $x $y]
    } else {
      lappend east_north [list $x $y]
    }
  }
}
set inner_hubs [dict keys $hubs]
foreach name {west east_south east_north} {
  set points [set $name]
  if {![llength $points]} {
    continue
  }
  set point [centroid $points]
  set parent ""
  foreach hub $inner_hubs {
    set length [expr {[lindex [dict get $hubs $hub] 2] + [distance $point [lindex [dict get $hubs $hub] 1]]}]
    if {$parent eq "" || $length < $shortest} {
      set parent $hub
      set shortest $length
    }
  }
  add_hub hubs $name $parent $point
}

# BRANCHES
# Every other sink hangs from its nearest hub. A hub inside the H keeps its
# own sinks on a local buffer beside it, so that the trunk itself drives
# little. Free registers get a tap buffer at their centroid, clock gates hang
# on directly, and SRAMs get a feed buffer beside their clock pin. post_cts.tcl
# pads each branch to its arrival target once the branches below are built.
set branches {}
foreach iterm [concat $srams $gates] {
  dict lappend branches [nearest_hub $hubs [dict keys $hubs] [pin_xy $iterm]] $iterm
}
foreach iterm $registers {
  dict lappend branches [nearest_hub $hubs [dict keys $hubs] [pin_xy $iterm]] $iterm
}

set tap_nets {}
dict for {hub members} $branches {
  set hub_net [lindex [dict get $hubs $hub] 0]
  set net $hub_net
  if {[lsearch -exact $inner_hubs $hub] >= 0} {
    lassign [lindex [dict get $hubs $hub] 1] x y
    set net [clock_buffer clock_local_$hub $trunk_cell [list [expr {$x + 1.0}] $y] $hub_net]
  }
  set free {}
  foreach iterm $members {
    set inst [$iterm getInst]
    set name clock_feed_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    if {[lsearch -exact $srams $iterm] >= 0} {
      $iterm connect [clock_buffer $name $feed_cell [pin_xy $iterm] $net]
    } elseif {[lsearch -exact $gates $iterm] >= 0} {
      $iterm connect $net
    } else {
      lappend free $iterm
    }
  }
  if {[llength $free]} {
    set points {}
    foreach iterm $free {
      lappend points [pin_xy $iterm]
    }
    set tap [clock_buffer clock_tap_$hub $tap_cell [centroid $points] $net]
    foreach iterm $free {
      $iterm connect $tap
    }
    lappend tap_nets clock_tap_$hub
  }
  puts [format "%-12s %4d sinks, %4d free registers" $hub [llength $members] [llength $free]]
}
global_connect

# The builder balances each listed net on its own and leaves the trunk
# alone, so the gated nets and the other clocks are listed too. cts.tcl takes
# CTS_ARGS as they stand after this hook.
foreach iterm $gates {
  lappend tap_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} {
    continue
  }
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_name $port]] getNet]
    lappend tap_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join $tap_nets " "]]
puts "Clock trunk: [dict size $hubs] hubs, [llength $tap_nets] nets for the tree builder"
