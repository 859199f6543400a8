set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# TREE BUFFERS
# tree_buffers lists the buffers ahead of every clock gate, in the order
# found from the clock port.
proc tree_buffers {block} {
  set found {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $inst
        lappend nets $output
      }
    }
  }
  return $found
}

# The database's names carry escaped brackets, which get_pins takes as
# literal characters.
proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "no single pin $pin_name"
  }
  return [get_property $pin arrival_max_rise]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# nearest_buffer gives the buffer among candidates whose output arrives within
# 20 ps of the target, nearest to the pin, or else the best trade of the two.
proc nearest_buffer {iterm candidates target} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_score 1e9
  foreach buffer $candidates {
    set output [arrival [$buffer getName]/Y]
    lassign [$buffer getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set score [expr {$distance + 4.0 * max(0.0, abs($output - $target) - 20.0)}]
    if {$score < $best_score} {
      set best $buffer
      set best_score $score
      set best_output $output
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
  puts [format "%s/%s on %s: arrival %.1f ps against %.1f, %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_output $target $best_distance]
}

# REGISTER ARRIVAL
# Registers whose clock comes through buffers alone, without a clock gate.
proc free_mean {block} {
  set nets {}
  foreach buffer [tree_buffers $block] {
    dict set nets [[[$buffer findITerm Y] getNet] getName] 1
  }
  dict set nets [[[$block findBTerm clk] getNet] getName] 1
  set values {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $nets [get_full_name $net]]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [list [mean_of $values] [llength $values]]
}

lassign [free_mean $block] mean count
puts [format "Mean clock arrival of the ungated registers %.1f ps over %d" $mean $count]

# CLOCK GATES
# The tree builder delayed each clock gate to the registers' arrival, so the
# registers behind it came 150 to 300 ps late. Each gate of clk now joins the
# register tree where its own branch's latency brings its registers to the
# ungated registers' mean.
set candidates {}
set clock_nets [list [[$block findBTerm clk] getNet]]
foreach buffer [tree_buffers $block] {
  lappend clock_nets [[$buffer findITerm Y] getNet]
  if {[string match *_clk_regs [$buffer getName]]} {
    lappend candidates $buffer
  }
}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock [$gate findITerm CLK]
  if {[lsearch -exact $clock_nets [$clock getNet]] < 0} {
    continue
  }
  set branch {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend branch [arrival [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $branch]} {
    continue
  }
  set latency [expr {[mean_of $branch] - [arrival [$gate getName]/CLK]}]
  $clock disconnect
  nearest_buffer $clock $candidates [expr {$mean - $latency}]
}

# DEAD BRANCHES
# Tree buffers left with nothing to drive are removed with their dummy loads.
set removed 1
set dead 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set dummies {}
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
        } else {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
        incr dead
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr dead
    }
  }
}
puts "Removed $dead clock buffers and dummy loads left without loads"
estimate_parasitics -placement
lassign [free_mean $block] mean count
set tree_buffers [tree_buffers $block]

# TILE INSERTION
# The tile's view gives the earliest and latest arrival at its registers.
set tile_view [lsearch -inline $::env(ADDITIONAL_LIBS) *kabru_tile_slow.lib]
if {$tile_view eq ""} {
  error "no slow tile view in ADDITIONAL_LIBS"
}
set channel [open $tile_view]
set view [read $channel]
close $channel
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> earliest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> latest]} {
  error "no clock-tree path in $tile_view"
}
set tile_insertion [expr {($earliest + $latest) / 2.0}]

# MACRO CLOCKS
# Each macro joins the nearest tree buffer whose output arrives near its
# target. A tile's registers then see the clock with the top's, and an SRAM
# sees it about 50 ps ahead of the registers' mean, which covers its 55 ps
# input hold with few buffers and lets its read data leave sooner.
foreach iterm $::macro_clock_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "kabru_tile"} {
    set target [expr {$mean - $tile_insertion}]
  } else {
    set target [expr {$mean - 50.0}]
  }
  nearest_buffer $iterm $tree_buffers $target
}
puts [format "Mean clock arrival of the ungated registers %.1f ps over %d, tile insertion %.1f ps" \
  $mean $count $tile_insertion]

source $::env(FLOW_COMMON)/post_cts.tcl
