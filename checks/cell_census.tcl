proc fail {message} {
  puts "cell_census: FAIL $message"
  exit 1
}

# INPUT
if {![info exists ::env(CENSUS_DB)] || $::env(CENSUS_DB) eq ""} {
  fail "CENSUS_DB is not set"
}
set database $::env(CENSUS_DB)
if {![file exists $database]} {
  fail "missing $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
}

# KINDS
# Rows in print order. The flow's repair steps name their buffers by prefix,
# and synthesis names its cells _N_ or by their hierarchical path. The
# floorplan's tie repair gives every tied pin a tie cell of its own and
# keeps none of the synthesised ones.
set kinds {
  synthesised   "synthesised logic"
  ties          "ties (repair_tie_fanout)"
  macros        "macros (SRAMs, tiles)"
  ports         "port buffers (input*, output*)"
  placer        "placer's repair (place*)"
  repeaters     "repair_design repeaters (wire*, max_length*, load_slew*)"
  trunk         "clock trunk, hubs, taps, feeds (clock_*)"
  pads          "clock delay pads (clock_pad_*)"
  tree          "tree builder buffers (clkbuf_*, delaybuf_*)"
  loads         "tree builder dummy loads (clkload*)"
  clock_repeaters "clock-net repeaters (wire*, max_length* on clocks)"
  hold          "hold buffers (hold*)"
  setup         "setup repair (rebuffer*, split*, clone*)"
  eco           "ECO cells (eco_*)"
  other         "other"
  taps          "taps"
  ends          "row ends"
  fill          "fill"
  decap         "decap"
}
set added {ties ports placer repeaters trunk pads tree loads clock_repeaters hold setup eco}
set physical {taps ends fill decap}
set counts {}
foreach {kind label} $kinds {
  dict set counts $kind 0
}

# Repair repeaters on a clock net come from the tree step's clock-net repair.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc kind_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[string match FILLER* $cell]} {
    return fill
  }
  if {[string match DECAP* $cell]} {
    return decap
  }
  if {[string match TAPCELL* $cell]} {
    return [expr {[string match PHY_EDGE_ROW* $name] ? "ends" : "taps"}]
  }
  if {[string match TIEHI* $cell] || [string match TIELO* $cell]} {
    return [expr {[regexp {^_[0-9]+_$} $name] ? "synthesised" : "ties"}]
  }
  if {[string match eco_* $name]} {
    return eco
  }
  if {[regexp {^clock_pad_[0-9]+$} $name]} {
    return pads
  }
  if {[regexp {^clock_[A-Za-z0-9_]+$} $name]} {
    return trunk
  }
  if {[regexp {^(clkbuf_|delaybuf_)} $name]} {
    return tree
  }
  if {[regexp {^clkload[0-9]+$} $name]} {
    return loads
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|split|clone|gate_clone)[0-9]+$} $name]} {
    return setup
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return ports
  }
  if {[regexp {^place[0-9]+$} $name]} {
    return placer
  }
  if {[regexp {^(wire|max_length|load_slew|max_cap|fanout)[0-9]+$} $name]} {
    return [expr {[on_clock_net $inst] ? "clock_repeaters" : "repeaters"}]
  }
  if {[regexp {^_[0-9]+_} $name] || [regexp {[.$]} $name]} {
    return synthesised
  }
  return other
}

# COUNT
set others {}
set total 0
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  dict incr counts $kind
  incr total
  if {$kind eq "other"} {
    regsub {[0-9].*$} [$inst getName] {*} prefix
    dict lappend others $prefix [[$inst getMaster] getName]
  }
}
if {$total == 0} {
  fail "no instances in $database"
}

set logic 0
set flow 0
set sum 0
foreach {kind label} $kinds {
  set count [dict get $counts $kind]
  incr sum $count
  if {$kind ni $physical} {
    incr logic $count
  }
  if {$kind in $added} {
    incr flow $count
  }
}
if {$sum != $total} {
  fail "kinds add up to $sum of $total instances"
}

# REPORT
puts "cell_census: $database"
puts [format "%-56s %8s" kind cells]
foreach {kind label} $kinds {
  puts [format "%-56s %8d" $label [dict get $counts $kind]]
}
puts [format "%-56s %8d" "cells other than taps, row ends, fill and decap" $logic]
puts [format "%-56s %8d" "cells added by the flow" $flow]
dict for {prefix masters} $others {
  puts [format "other: %-40s %6d  (%s)" $prefix [llength $masters] [join [lsort -unique $masters] " "]]
}

set other [dict get $counts other]
set share [expr {$logic > 0 ? 100.0 * $other / $logic : 0.0}]
if {$share > 1.0} {
  fail [format "%d cells of unknown kind, %.2f%% of %d, over 1%%" $other $share $logic]
}
puts [format "cell_census: PASS %d cells, %d added by the flow, %d other (%.2f%%)" $logic $flow $other $share]
