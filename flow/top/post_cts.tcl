set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_procs.tcl]

# CLOCK GATES
# The wrapper's ICGx1 drove its branch's first buffer over a long wire, with
# 185 ps of slew and 91 ps of delay at a read-register gate in the second
# pass. Each gate of the top becomes an ICGx3 and stands next to the first
# buffer of its branch. The tile keeps its own gates.
set stronger [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
if {$stronger eq "NULL"} {
  error "no ICGx3_ASAP7_75t_L in the libraries"
}
set gates_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} {
    continue
  }
  $inst swapMaster $stronger
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      incr gates_placed
      break
    }
  }
}
puts "Moved $gates_placed clock gates next to the first buffers of their branches"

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
# every 60 um before the port registers are aligned.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement

# PORT REGISTERS
# Port budgets count from the mean clock arrival at the registers, and the
# registers on port paths must see the clock within 5% of the period of that
# mean, 50 ps for clk. The tree builder balances the sinks it sees and knows
# nothing of ports, so each clk port register that is off by more than 20 ps
# is moved. A gated branch whose port registers are off together moves as a
# whole, its clock gate joining the free tree where the gate's arrival brings
# them to the mean. A leaf buffer whose port registers are off together moves
# the same way within its branch. A register that is still off joins the
# buffer of its branch whose output, with its wire, arrives nearest the mean. The ring's 10 ns period leaves its own 500 ps.
set port_patterns {win_* req_* vec_*}
set tolerance 20.0
set clock clk
if {[catch {mean_clock_arrival $clock} mean]} {
  set mean [mean_clock_arrival $clock slow]
}
set registers [port_register_clocks $clock $port_patterns]
set moved 0
set leaves 0
set gates 0
foreach round {1 2 3} {
  # Gates first: a branch whose port registers are off together.
  set offsets {}
  foreach iterm $registers {
    set root [branch_root [$iterm getNet]]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend offsets [$driver getInst] [expr {[arrival [pin_name $iterm]] - $mean}]
    }
  }
  dict for {gate values} $offsets {
    set values [lsort -real $values]
    set middle [lindex $values [expr {[llength $values] / 2}]]
    if {abs($middle) <= $tolerance} {
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set target [expr {[arrival [$gate getName]/CLK] - $middle}]
    set free [buffers_below [[$block findBTerm $clock] getNet]]
    set best [nearest $gate_clock $free $target]
    if {$best eq ""} {
      continue
    }
    $gate_clock disconnect
    $gate_clock connect [[$best findITerm Y] getNet]
    incr gates
    puts [format "%s/CLK to %s, its port registers %.1f ps off" [$gate getName] [$best getName] $middle]
  }
  estimate_parasitics -placement

  # Then leaves: a buffer whose port registers are off together moves up or
  # down its own branch, clear of the buffers below it.
  set offsets {}
  foreach iterm $registers {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      dict lappend offsets [$driver getInst] [expr {[arrival [pin_name $iterm]] - $mean}]
    }
  }
  dict for {leaf values} $offsets {
    set values [lsort -real $values]
    set middle [lindex $values [expr {[llength $values] / 2}]]
    if {abs($middle) <= $tolerance} {
      continue
    }
    set input [$leaf findITerm A]
    set below [concat [list $leaf] [buffers_below [[$leaf findITerm Y] getNet]]]
    set candidates {}
    foreach buffer [buffers_below [branch_root [$input getNet]]] {
      if {[lsearch -exact $below $buffer] < 0} {
        lappend candidates $buffer
      }
    }
    set best [nearest $input $candidates [expr {[arrival [$leaf getName]/A] - $middle}]]
    if {$best eq "" || [[$best findITerm Y] getNet] eq [$input getNet]} {
      continue
    }
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    incr leaves
  }
  estimate_parasitics -placement

  # Then each register within its own branch, at most three to a buffer.
  set taken {}
  foreach iterm $registers {
    set offset [expr {[arrival [pin_name $iterm]] - $mean}]
    if {abs($offset) <= $tolerance} {
      continue
    }
    set candidates [buffers_below [branch_root [$iterm getNet]]]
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
puts [format "%s: %d port registers; %d gates, %d leaf buffers and %d registers moved; worst %.1f ps from the mean %.1f ps, %d over 50 ps" \
  $clock [llength $registers] $gates $leaves $moved $worst $mean $over]

source $::env(FLOW_COMMON)/post_cts.tcl
