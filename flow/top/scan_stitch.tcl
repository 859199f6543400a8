set block [ord::get_db_block]

proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_source [$input getNet]]
      }
    }
  }
  error "no clock port reaches net [$net getName]"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "[$net getName] is driven by [$driver getName], not by a tie cell or buffer"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      drop_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# A synchroniser's first stage must not drive a scan output, so such a flop
# never closes a chain.
proc first_stage {inst} {
  return [regexp {first_stage|_reset\.stage\\?\[1\\?\]} [$inst getName]]
}

# FLOPS BY CLOCK DOMAIN
# The top's clk flops fill chains 32 to 35 and its ring_clk flops chain 36.
# The tiles' chains 0 to 31 run through their own scan ports.
set chains_of [dict create clk {32 33 34 35} ring_clk {36}]
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "[$inst getName] is clocked from $source, which has no scan chain"
  }
  dict lappend domains $source $inst
}

# ORDER BY LOCATION
# A domain is cut into bands of equal flop count, west to east. A chain
# sweeps its band in stripes of ten rows from north to south, alternating
# direction, so that neighbours in the chain sit next to each other.
set core [$block getCoreArea]
set stripe [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains [dict create]
foreach {source flops} $domains {
  set indices [dict get $chains_of $source]
  set count [llength $indices]
  set by_x [lsort -integer -index 0 [lmap inst $flops {concat [$inst getLocation] $inst}]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set band 0} {$band < $count} {incr band} {
    set keyed {}
    foreach flop [lrange $by_x [expr {$band * $size}] [expr {($band + 1) * $size - 1}]] {
      lassign $flop x y inst
      set row [expr {([$core yMax] - $y) / $stripe}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set chain [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]

    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [first_stage [lindex $chain $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain [lindex $indices $band] holds only synchroniser first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    dict set chains [lindex $indices $band] $chain
  }
}

# STITCH
foreach {index chain} $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The RTL ties the top's scan outputs low, through a buffer after
  # synthesis. The port moves onto the last flop's output, and the constant's
  # cells go once they drive nothing else.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    drop_unloaded $tied
  }
  $port connect $previous
  puts "Scan chain $index: [llength $chain] flops, last [[lindex $chain end] getName]"
}

# CHECK
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  error "$loose scan flops are in no chain"
}
