set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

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

proc port_net {block name} {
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

# FLOPS BY CLOCK DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
  }
}
set total [tcl::mathop::+ {*}[lmap {source flops} $domains {llength $flops}]]
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clock domains need more than $chain_count chains"
}

# CHAINS PER DOMAIN
set share [dict create]
foreach {source flops} $domains {
  dict set share $source [expr {max(1, int(round($chain_count * [llength $flops] / double($total))))}]
}
set largest [lindex [lsort -integer -decreasing -index 1 [lmap {source flops} $domains {list $source [llength $flops]}]] 0 0]
dict incr share $largest [expr {$chain_count - [tcl::mathop::+ {*}[dict values $share]]}]

# ORDER BY LOCATION
# Each domain is cut into bands of equal flop count, west to east. A chain
# sweeps its band in stripes of ten rows from north to south, alternating
# direction, so that neighbours in the chain sit next to each other.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set stripe [expr {10 * [$site getHeight]}]
set chains {}
foreach {source flops} $domains {
  set count [dict get $share $source]
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set by_x [lsort -integer -index 0 $located]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set band 0} {$band < $count} {incr band} {
    set keyed {}
    foreach flop [lrange $by_x [expr {$band * $size}] [expr {($band + 1) * $size - 1}]] {
      lassign $flop x y inst
      set row [expr {([$core yMax] - $y) / $stripe}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend chains [lmap flop $keyed {lindex $flop 2}]
  }
}

# STITCH
set index 0
foreach chain $chains {
  set previous [port_net $block "$::env(SCAN_IN)\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The RTL ties the scan outputs low, through a buffer from synthesis. Move
  # the port onto the last flop's output, and drop the tie and buffer once
  # they drive nothing else.
  set port [$block findBTerm "$::env(SCAN_OUT)\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set name [[$driver getMaster] getName]
    if {[string match TIE* $name]} {
      set next NULL
    } elseif {[string match BUF* $name]} {
      set next [[$driver findITerm A] getNet]
    } else {
      error "[$port getName] is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  $port connect $previous

  puts "Scan chain $index: [llength $chain] flops"
  incr index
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
puts "Stitched $total flops into [llength $chains] chains"
