# CLOCK ECO
# Sourced by eco.tcl on the routed database, after the extracted parasitics
# are read and before any data repair, so that the data repair sees the new
# clock arrivals. The tree stage leaves two kinds of outlier that sign-off's
# clock check found on the sixth pass (runs/top_closure.rst):
#
# - Far sinks. A leaf buffer of a gated branch can drive a few sinks tens of
#   microns away (bank 6's read registers segment_q[151] and [158], 57 um
#   from their BUFx24, at 130 ps at TT against the specification's 60 ps).
#   Such sinks get a buffer of their own beside them.
# - Late port registers. repair_design put three wire repeaters behind a leaf
#   buffer of the reduction's branch to reach six registers 110 um away, so
#   that pair_cost_q[10] is clocked 66 ps after the mean at SS, against
#   50 ps. Where a tree buffer only hands the clock to such a chain (and to
#   dummy loads), the chain is fed from the tree buffer's own input instead,
#   one stage earlier.
# - Early port registers. With the placement's repair 10% inside the slew
#   limit, seven west port registers of the eighth pass were clocked up to
#   52.1 ps before the mean at SS (u_window_writer.beat_samples[250] at
#   442.9 ps against 495.0 ps), against 50 ps. Those on one leaf net get a
#   buffer of their own beside them, which delays their clock by one stage,
#   and a further stage where one was not enough.
#
# Every edit goes through the resizer's commands, so that the edited nets'
# parasitics are estimated again and the rest keep their extracted values,
# and eco.tcl's net signatures route the edited nets again.

# Sign-off's limits (the specification's), and the ECO's aims inside them.
# The ECO loads the slow and fast corners; at SS these wires read 2 to 4 ps
# more slew than at TT.
set clock_slew_aim 50e-12
set clock_slew_far 40e-12
set clock_cluster_um 20.0
set port_skew_aim 40e-12

# {full name: pin} of the registers' clock pins. A macro's clock pin has its
# own feed buffer, which the tree stage sized for it.
proc clock_register_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set pins [sta::get_full_name $pin] $pin
  }
  return $pins
}

proc pin_slew {pin} {
  return [sta::time_ui_sta [get_property $pin slew_max]]
}

proc pin_iterm {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# FAR SINKS
set clock_pins [clock_register_pins]
set far {}
foreach pin [dict values $clock_pins] {
  if {[pin_slew $pin] > $clock_slew_aim} {
    set net [[pin_iterm $pin] getNet]
    dict set far [$net getName] 1
  }
}
set serial 0
foreach name [dict keys $far] {
  set net [[ord::get_db_block] findNet $name]
  # The far sinks of this net, worst first, in clusters of 20 um.
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [iterm_pin $iterm]
    set slew [pin_slew $pin]
    if {$slew > $clock_slew_far && [dict exists $clock_pins [sta::get_full_name $pin]]} {
      lappend sinks [list $slew $iterm]
    }
  }
  set sinks [lsort -real -decreasing -index 0 $sinks]
  while {[llength $sinks]} {
    set seed [lindex $sinks 0 1]
    lassign [iterm_location $seed] sx sy
    set cluster {}
    set rest {}
    foreach entry $sinks {
      lassign [iterm_location [lindex $entry 1]] x y
      if {abs($x - $sx) + abs($y - $sy) <= [ord::microns_to_dbu $clock_cluster_um]} {
        lappend cluster [lindex $entry 1]
      } else {
        lappend rest $entry
      }
    }
    set sinks $rest
    if {[llength $cluster] == [llength [$net getITerms]] - 1} {
      puts "ECO clock: every sink of [$net getName] is far, and a buffer would only add a stage"
      continue
    }
    set cx 0.0
    set cy 0.0
    set loads {}
    foreach iterm $cluster {
      lassign [iterm_location $iterm] x y
      set cx [expr {$cx + $x / [llength $cluster]}]
      set cy [expr {$cy + $y / [llength $cluster]}]
      lappend loads [iterm_pin $iterm]
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr {round($cx)}]] [ord::dbu_to_microns [expr {round($cy)}]]] \
      -buffer_name eco_clock_far_$serial -net_name eco_clock_far_net_$serial
    puts [format "ECO clock: %d far sinks of %s get eco_clock_far_%d at (%.1f, %.1f) um" [llength $loads] \
      [$net getName] $serial [ord::dbu_to_microns [expr {round($cx)}]] [ord::dbu_to_microns [expr {round($cy)}]]]
    incr serial
  }
}
puts "ECO clock: $serial buffers for far clock sinks"

# LATE PORT REGISTERS
# The registers on port paths: the start points of the data outputs and the
# end points of the data inputs. Clocks, resets and the scan controls are
# left out, as their fan-out reaches every register.
proc port_registers {} {
  set skip {clk ring_clk rst_n ring_rst_n scan_en scan_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set names [get_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set names [get_name [$pin instance]] 1
    }
  }
  return $names
}

# The tree buffer that a late register's clock can skip: walking up from the
# register, the first clock-tree buffer (clkbuf_*) whose output net drives
# nothing but the stage below it on the way up and dummy loads (clkload*).
# Returns {tree buffer, input pin of the stage below} or an empty list.
set skipped_stages {}
proc skippable_stage {iterm} {
  set below $iterm
  while {1} {
    if {[dict exists $::skipped_stages [$below getId]]} {
      return done
    }
    set net [$below getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![[$inst getMaster] isCoreAutoPlaceable] || [llength [$inst getITerms]] > 4} {
      return {}
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    if {[string match clkbuf_* [$inst getName]]} {
      foreach other [$net getITerms] {
        if {$other eq $driver || $other eq $below} {
          continue
        }
        if {![string match clkload* [[$other getInst] getName]]} {
          return {}
        }
      }
      return [list $inst $below]
    }
    set below $input
  }
}

lassign [::clock_arrival::measure clk] clock_name latencies means
set skipped 0
set port_names [port_registers]
dict for {pin register_latency} $latencies {
  set inst_name [get_name [$pin instance]]
  if {![dict exists $port_names $inst_name]} {
    continue
  }
  set late 0
  dict for {corner time} $register_latency {
    if {$time - [dict get $means $corner] > $port_skew_aim} {
      set late 1
    }
  }
  if {!$late} {
    continue
  }
  set stage [skippable_stage [pin_iterm $pin]]
  if {$stage eq "done"} {
    continue
  }
  if {![llength $stage]} {
    puts "ECO clock: port register $inst_name is late, and no tree buffer above it can be skipped"
    continue
  }
  lassign $stage tree below
  set source [[$tree findITerm A] getNet]
  set below_pin [iterm_pin $below]
  disconnect_pin [get_nets -of_objects $below_pin] $below_pin
  connect_pin [get_nets [$source getName]] $below_pin
  puts "ECO clock: port register $inst_name is late; [get_full_name $below_pin] now takes the clock ahead of [$tree getName]"
  dict set skipped_stages [$below getId] 1
  incr skipped
}
puts "ECO clock: $skipped tree buffers skipped for late port registers"

# EARLY PORT REGISTERS
# {leaf net name: register clock pins} of the port registers that are early
# of the mean by more than the aim at some corner and late at none.
proc early_port_pins {port_names} {
  lassign [::clock_arrival::measure clk] clock_name latencies means
  set found {}
  dict for {pin register_latency} $latencies {
    if {![dict exists $port_names [get_name [$pin instance]]]} {
      continue
    }
    set early 0
    set late 0
    dict for {corner time} $register_latency {
      set offset [expr {$time - [dict get $means $corner]}]
      if {$offset < -$::port_skew_aim} {
        set early 1
      }
      if {$offset > 0} {
        set late 1
      }
    }
    if {$early && !$late} {
      dict lappend found [[[pin_iterm $pin] getNet] getName] $pin
    }
  }
  return $found
}

# The port registers' widest offsets from the mean, at each corner.
proc port_skew_line {port_names} {
  lassign [::clock_arrival::measure clk] clock_name latencies means
  set line "ECO clock: port registers against the mean:"
  foreach corner [dict keys $means] {
    set low 0.0
    set high 0.0
    dict for {pin register_latency} $latencies {
      if {[dict exists $port_names [get_name [$pin instance]]] && [dict exists $register_latency $corner]} {
        set offset [expr {([dict get $register_latency $corner] - [dict get $means $corner]) * 1e12}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
      }
    }
    append line [format " %s %.1f to %+.1f ps;" $corner $low $high]
  }
  return [string trimright $line ";"]
}

set delayed 0
for {set stage 1} {$stage <= 3} {incr stage} {
  set early [early_port_pins $port_names]
  if {![dict size $early]} {
    break
  }
  dict for {net_name pins} $early {
    set cx 0.0
    set cy 0.0
    foreach pin $pins {
      lassign [iterm_location [pin_iterm $pin]] x y
      set cx [expr {$cx + $x / [llength $pins]}]
      set cy [expr {$cy + $y / [llength $pins]}]
    }
    set location [list [ord::dbu_to_microns [expr {round($cx)}]] [ord::dbu_to_microns [expr {round($cy)}]]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
      -location $location -buffer_name eco_clock_early_$delayed -net_name eco_clock_early_net_$delayed
    set names {}
    foreach pin $pins {
      lappend names [get_full_name $pin]
    }
    puts [format "ECO clock: stage %d, %d early port registers on %s get eco_clock_early_%d at (%.1f, %.1f) um: %s" \
      $stage [llength $pins] $net_name $delayed {*}$location [join $names {, }]]
    incr delayed
  }
}
puts "ECO clock: $delayed buffers delay early port registers"
if {[dict size [early_port_pins $port_names]]} {
  puts "ECO clock: after three stages, [dict size [early_port_pins $port_names]] leaf nets still have early port registers"
}
puts [port_skew_line $port_names]
