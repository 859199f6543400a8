set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "kabru_tile"}]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/$design/results/3_place.odb"}]
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/tile/config.mk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

set target_utilization 58.0
set utilization_tolerance 4.0

set passed 0
set failed 0
source [file join [file dirname [info script]] common check_procs.tcl]

# SETTINGS
set settings [settings_of $config {MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_IN SCAN_OUT}]
set chain_count [dict get $settings SCAN_CHAINS]

verdict "routing layers" \
  [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M6" && [dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}] \
  "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], wanted within M1 to M6 up to M6"
verdict "chain setting" [expr {$chain_count == 4}] "SCAN_CHAINS is $chain_count"

# LAYOUT
if {![file exists $odb]} {
  puts "FAIL layout: $odb does not exist"
  puts "$passed passed, [incr failed] failed"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 2.0) < 0.01}] \
  [format "%.2f x %.2f um, %.3f:1 west to east" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]

# UTILIZATION
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the core, wanted %.0f +- %.0f" $utilization $target_utilization $utilization_tolerance]
verdict placement [expr {!$unplaced}] "$unplaced unplaced instances"

# PINS
set stray {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level [[$tech findLayer $layer] getRoutingLevel]
      set edge [expr {[$box yMax] == [$die yMax] && [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]}]
      if {$supply ? $layer ne "M6" : !$edge || $level > 6} {
        lappend stray "[$bterm getName] on $layer"
      }
    }
  }
  if {!$supply} {
    incr signal_pins
    if {![llength [$bterm getBPins]]} {
      lappend stray "[$bterm getName] unplaced"
    }
  }
}
verdict pins [expr {![llength $stray]}] \
  "$signal_pins signal pins on the north edge, supply pins on M6; off: [lrange $stray 0 4]"

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
verdict "grid layers" [expr {![llength $high]}] "[llength $high] supply shapes above M6"

# SCAN CHAINS
proc reached {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found flop $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet]]
        }
      }
    }
  }
  return $found
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    dict set flops [$inst getName] 0
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr plain
  }
}
verdict "scan flops" [expr {!$plain && [dict size $flops]}] "[dict size $flops] scan flops, $plain flops without scan"

proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_source [$input getNet]]
        }
      }
    }
  }
  return "none"
}

set lengths {}
set mixed 0
for {set index 0} {$index < $chain_count} {incr index} {
  set name "[dict get $settings SCAN_IN]\[$index\]"
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict "chain $index" 0 "$name missing or unconnected"
    continue
  }
  set next [reached [$bterm getNet]]
  set length 0
  set ok 0
  set sources {}
  while {[llength $next] == 2} {
    lassign $next kind item
    if {$kind eq "port"} {
      set ok [expr {$item eq "[dict get $settings SCAN_OUT]\[$index\]"}]
      break
    }
    if {[dict get $flops [$item getName]]} {
      break
    }
    dict set flops [$item getName] 1
    dict set sources [clock_source [[$item findITerm CLK] getNet]] 1
    incr length
    set next [reached [[$item findITerm QN] getNet]]
  }
  lappend lengths $length
  if {[dict size $sources] > 1} {
    incr mixed
  }
  set end "[dict get $settings SCAN_OUT]\[$index\]"
  verdict "chain $index" [expr {$ok && $length}] "$length flops from $name, [expr {$ok ? "ends at $end" : "never reaches $end"}]"
}

set left 0
dict for {name seen} $flops {
  if {!$seen} {
    incr left
  }
}
verdict "chain domains" [expr {!$mixed}] "$mixed chains mix clock domains"
verdict "flops in chains" [expr {!$left}] "$left scan flops in no chain"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict "chain balance" [expr {$spread <= $chain_count}] "lengths $lengths"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
