set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_procs.tcl]

# LEAF BUFFERS
# The tree builder left some leaf buffers in a column by the bank macros, up
# to 100 um from the registers they drive, and the far registers' clock slew
# reached 150 ps at the slow corner. Each buffer that drives register clock
# pins from more than 15 um away from their middle moves to it.
set leaves_placed 0
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register [[$sink getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] x y
  if {[ord::dbu_to_microns [expr {abs($x - $middle_x) + abs($y - $middle_y)}]] > 15.0} {
    $inst setLocation [expr {int($middle_x)}] [expr {int($middle_y)}]
    incr leaves_placed
  }
}
puts "Moved $leaves_placed leaf buffers to the middle of their registers"

# LONG CLOCK WIRES
# Routed, the fourth pass had 22 clock nets with more than 30 ps of wire,
# up to 98.7 ps on a 157 um trunk that the estimate put at 42.8 ps, and a
# bank's clock pin 100 um from its leaf buffer. Clock nets get a repeater
# every 60 um before the branches are balanced.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement

# BRANCH ARRIVALS
# The tree builder balanced each branch below a hub on its own. Each branch
# root (a tap buffer, a clock gate, an SRAM's feed buffer or a tile's pin)
# now gets delay buffers ahead of it until its sinks' mean arrival meets its
# target: the latest branch's for registers, 50 ps earlier for an SRAM (its
# input hold), and earlier by the tile's own insertion for a tile, so that
# the tile's flops see the edge with the read registers.
set sram_lead 50.0
set tile_lead [tile_insertion]
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_tap_* $name] || [string match clock_feed_* $name]} {
    set root [$inst findITerm A]
    set sinks [clock_sinks_below [[$inst findITerm Y] getNet]]
  } elseif {[string match ICG* $master]} {
    set root [$inst findITerm CLK]
    set clocks [get_property [get_pins [pin_name $root]] clocks]
    if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set sinks [clock_sinks_below [[$inst findITerm GCLK] getNet]]
  } elseif {$master eq "kabru_tile"} {
    set root [$inst findITerm clk]
    set sinks [list $root]
  } else {
    continue
  }
  if {![llength $sinks]} {
    continue
  }
  set sink_master [[[lindex $sinks 0] getInst] getMaster]
  if {[$sink_master getName] eq "kabru_tile"} {
    set lead $tile_lead
  } elseif {[$sink_master isBlock]} {
    set lead $sram_lead
  } else {
    set lead 0.0
  }
  set input [arrival [pin_name $root]]
  lappend roots [list $root $sinks [expr {[mean_arrival $sinks] - $input}] $lead $input]
}
set target 0.0
foreach root $roots {
  lassign $root iterm sinks below lead input
  set target [expr {max($target, $input + $below + $lead)}]
}
puts [format "clk: %d branches, target arrival %.1f ps, tiles %.1f ps and SRAMs %.1f ps ahead" \
  [llength $roots] $target $tile_lead $sram_lead]

# Several pads go in at once, up to 80% of the delay still needed, and the
# last ones one at a time against each branch's own delay per pad. Each pad
# goes in ahead of the branch's earlier ones. A BUFx2 left a tile's clock pin
# (16.7 fF) at 105 ps of slew at the slow corner, so the pad next to a
# macro's clock pin is a BUFx6f.
set pad_cell BUFx2_ASAP7_75t_L
set macro_pad_cell BUFx6f_ASAP7_75t_L
set entries {}
set pads 0
set steps {}

# Branches that hang on one net first share a chain for the delay that all
# of them need. Its last buffer drives them all.
set shared_cell BUFx12f_ASAP7_75t_L
set groups {}
foreach root $roots {
  lassign $root iterm sinks below lead input
  dict lappend groups [$iterm getNet] [list $iterm [expr {$target - $lead - $below - $input}]]
}
dict for {net members} $groups {
  if {[llength $members] < 2} {
    continue
  }
  set common 1e9
  set points {}
  foreach member $members {
    set common [expr {min($common, [lindex $member 1])}]
    lappend points [lrange [[lindex $member 0] getAvgXY] 1 2]
  }
  set count [expr {int(0.8 * $common / 20.0)}]
  if {$count < 1} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [ord::dbu_to_microns [lindex $point 0]] / [llength $points]}]
    set y [expr {$y + [ord::dbu_to_microns [lindex $point 1]] / [llength $points]}]
  }
  set chain $net
  for {set i 1} {$i <= $count} {incr i} {
    set chain [clock_buffer clock_pad_$pads [expr {$i < $count ? $pad_cell : $shared_cell}] [list $x $y] $chain]
    incr pads
  }
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $chain
  }
}
estimate_parasitics -placement
for {set round 0} {$round < 12} {incr round} {
  set inputs {}
  foreach root $roots {
    lappend inputs [arrival [pin_name [lindex $root 0]]]
  }
  set added {}
  foreach root $roots input $inputs {
    lassign $root iterm sinks below lead
    set need [expr {$target - $lead - $below - $input}]
    set step [expr {[dict exists $steps $iterm] ? [dict get $steps $iterm] : 20.0}]
    if {$need < $step / 2} {
      continue
    }
    set count [expr {max(1, int(0.8 * $need / $step))}]
    lassign [$iterm getAvgXY] found x y
    set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set i 0} {$i < $count} {incr i} {
      set entry [expr {[dict exists $entries $iterm] ? [dict get $entries $iterm] : $iterm}]
      set cell $pad_cell
      if {$entry eq $iterm && [[[$iterm getInst] getMaster] isBlock]} {
        set cell $macro_pad_cell
      }
      set net [$entry getNet]
      $entry disconnect
      set output [clock_buffer clock_pad_$pads $cell $point $net]
      $entry connect $output
      dict set entries $iterm [[[$output getFirstOutput] getInst] findITerm A]
      incr pads
    }
    lappend added [list $iterm $input $count]
  }
  if {![llength $added]} {
    break
  }
  estimate_parasitics -placement
  foreach entry $added {
    lassign $entry iterm input count
    dict set steps $iterm [expr {max(5.0, ([arrival [pin_name $iterm]] - $input) / $count)}]
  }
}

global_connect
detailed_placement
estimate_parasitics -placement
set worst 0.0
foreach root $roots {
  lassign $root iterm sinks below lead
  set off [expr {[mean_arrival $sinks] + $lead - $target}]
  if {abs($off) > abs($worst)} {
    set worst $off
  }
}
puts [format "clk: %d delay buffers ahead of the branches, worst branch %.1f ps off its target" $pads $worst]

# PORT REGISTERS
# Port budgets count from the mean clock arrival at the registers, and the
# registers on port paths must see the clock within 5% of the period of that
# mean, 50 ps for clk. The tree builder balances the sinks it sees and knows
# nothing of ports, so each clk port register that is off by more than 20 ps
# is moved. With the branches balanced, only single registers are off, and
# each joins the buffer of its branch whose output, with its wire, arrives
# nearest the mean. Moving whole leaf buffers and gates, as for the stock
# tree, chained leaf buffers in the window writer's gated tree and left its
# port registers up to 140 ps late. The ring's 10 ns period leaves its own
# 500 ps.
set port_patterns {win_* req_* vec_*}
set tolerance 20.0
set clock clk
if {[catch {mean_clock_arrival $clock} mean]} {
  set mean [mean_clock_arrival $clock slow]
}
set registers [port_register_clocks $clock $port_patterns]
set moved 0
foreach round {1 2 3} {
  # A register joins a buffer of its own branch within 20 um, at most three
  # to a buffer, since one 60 um away in the fifth pass's tree step left its
  # clock pin at 167 ps of slew.
  set taken {}
  foreach iterm $registers {
    set offset [expr {[arrival [pin_name $iterm]] - $mean}]
    if {abs($offset) <= $tolerance} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    foreach buffer [buffers_below [branch_root [$iterm getNet]]] {
      lassign [$buffer getLocation] buffer_x buffer_y
      if {[ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]] <= 20.0} {
        lappend candidates $buffer
      }
    }
    set best [nearest $iterm $candidates $mean]
    if {$best eq "" || ([dict exists $taken $best] && [dict get $taken $best] >= 3)} {
      continue
    }
    set net [[$best findITerm Y] getNet]
    if {$net ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $net
      dict incr taken $best
      incr moved
    }
  }
  estimate_parasitics -placement
}

set worst 0.0
set over 0
foreach iterm $registers {
  set offset [expr {[arrival [pin_name $iterm]] - $mean}]
  set worst [expr {max($worst, abs($offset))}]
  if {abs($offset) > 50.0} {
    incr over
  }
}
puts [format "%s: %d port registers, %d moved; worst %.1f ps from the mean %.1f ps, %d over 50 ps" \
  $clock [llength $registers] $moved $worst $mean $over]

source $::env(FLOW_COMMON)/post_cts.tcl
