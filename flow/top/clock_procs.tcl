# Clock tree helpers shared by the tree steps (clock_tree.tcl, post_cts.tcl)
# and the routed ECO (eco.tcl).

# A pin's clock latency at the slow corner, in ps, as sign-off measures it for
# the port budgets: midway between the early and the late arrival, each with
# its derate. The late arrival alone lies 2.5% above that, and the third pass,
# aligned on it, left its port registers about 15 ps early of the mean.
proc arrival {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no single pin $name"
  }
  return [pin_latency $pin slow]
}

proc pin_latency {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock $corner]} {
      return [expr {[dict get $times $clock $corner] * 1e12}]
    }
  }
  error "no clock arrival at [get_full_name $pin] at the $corner corner"
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The buffer or clock gate that drives a clock net, or the port's net itself.
proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Every buffer below a net, through buffers only.
proc buffers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found $inst
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# The registers on port paths, found through the combinational cells between
# them and the ports. Macros and clock gates end a path without counting.
proc is_register {master} {
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

proc port_registers {patterns} {
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward 0]
    set forward [lrange $forward 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock] || [string match ICG* $master]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $master]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $backward]} {
    set net [lindex $backward 0]
    set backward [lrange $backward 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock] || [string match ICG* $master]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[is_register $master]} {
      dict set found [$inst getName] $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
  return [dict values $found]
}

# The clock pins of those registers that one clock reaches.
proc port_register_clocks {clock patterns} {
  set found {}
  foreach inst [port_registers $patterns] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clocks [get_property [get_pins -quiet [$inst getName]/CLK] clocks]
    if {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq $clock} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The buffer whose output, with an estimate of the wire to the pin, arrives
# nearest the target, among those within 80 um.
proc nearest {iterm candidates target} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_score 1e9
  foreach buffer $candidates {
    lassign [$buffer getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > 80.0} {
      continue
    }
    set output [arrival [$buffer getName]/Y]
    set score [expr {abs($output + 0.2 * $distance - $target) + 0.05 * $distance}]
    if {$score < $best_score} {
      set best $buffer
      set best_score $score
    }
  }
  return $best
}

# A clock buffer at a point, driven from a net, driving a net of its own.
proc clock_buffer {name master point input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# The register and macro clock pins below a net, through buffers and clock
# gates.
proc clock_sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if {[$master isBlock] || [is_register [$master getName]]} {
          lappend found $iterm
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival [pin_name $iterm]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# The tile's own clock insertion at the slow corner, midway between the
# earliest and the latest flop, as its Liberty view states it.
proc tile_insertion {} {
  foreach path $::env(ADDITIONAL_LIBS) {
    if {[string match *kabru_tile_slow.lib $path]} {
      set text [read [set file [open $path]]]
      close $file
      set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
      set values {}
      foreach {all side value} [regexp -all -inline $pattern $text] {
        lappend values $value
      }
      if {[llength $values] != 2} {
        error "no clock tree path arcs in $path"
      }
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
    }
  }
  error "no kabru_tile_slow.lib in ADDITIONAL_LIBS"
}
