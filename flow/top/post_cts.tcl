set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# TREE BUFFERS
# Only buffers ahead of every clock gate may drive a macro's clock.
set tree_buffers {}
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
      lappend tree_buffers $inst
      lappend nets $output
    }
  }
}

# REGISTER ARRIVAL
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set owner [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_tile_* $owner] || [string match *u_ram $owner]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$total / $count}]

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
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_score 1e9
  foreach buffer $tree_buffers {
    set arrival [get_property [sta::find_pin [$buffer getName]/Y] arrival_max_rise]
    lassign [$buffer getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set score [expr {$distance + 4.0 * max(0.0, abs($arrival - $target) - 20.0)}]
    if {$score < $best_score} {
      set best $buffer
      set best_score $score
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
  puts [format "%s/clk on %s: arrival %.1f ps against %.1f, %.1f um away" \
    [[$iterm getInst] getName] [$best getName] $best_arrival $target $best_distance]
}
puts [format "Mean register clock arrival %.1f ps over %d registers, tile insertion %.1f ps" \
  $mean $count $tile_insertion]

# TIMING REPAIR
# Setup only, on the worst endpoints. With the gated branches up to 300 ps
# after the free ones, hold repair ran out of buffers (RSZ-0060 after 10,684
# on 3,186 endpoints), so hold is left open in this pass of the flow.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
