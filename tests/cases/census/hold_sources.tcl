proc fail {message} {
  puts "hold_sources: FAIL $message"
  exit 1
}

# INPUT
if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  fail "DB is not set"
}
set database $::env(DB)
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

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has its $pin pin unconnected"
  }
  return $net
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# HOLD BUFFERS
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend buffers $inst
  }
}
set total [llength $buffers]
if {!$total} {
  fail "no hold buffers (hold*) in $database"
}

# SOURCE OF EACH CHAIN
# A chain starts at a buffer whose input is not driven by another hold
# buffer. A net without a driver or with two fails, since its chain has no
# source to count it under.
set counts [dict create]
set counted [dict create]
foreach inst $buffers {
  set net [pin_net $inst A]
  set driver [drivers $net]
  if {[llength $driver] > 1} {
    fail "[$net getName] before [$inst getName] has [llength $driver] drivers"
  }
  if {[llength $driver] == 1} {
    set driver [lindex $driver 0]
    set source [$driver getInst]
    if {[is_hold $source]} {
      continue
    }
    set master [[$source getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {$master eq "kabru_tile"} {
      regsub {\[.*} $pin {} pin
      set kind "tile $pin"
    } elseif {[string match fakeram* $master]} {
      set kind sram
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
      set kind register
    } else {
      set kind logic
    }
  } else {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port $bterm
      }
    }
    if {$port eq ""} {
      fail "[$net getName] before [$inst getName] has no driver"
    }
    regsub {\[.*} [$port getName] {} port
    set kind "port $port"
  }

  # Every hold buffer after the first is counted under the chain's source,
  # including the branches where one buffer drives two.
  set length 0
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $counted [$current getName]]} {
      fail "[$current getName] is reached a second time, from the chain at [$inst getName]"
    }
    dict set counted [$current getName] 1
    incr length
    set output [pin_net $current Y]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
    if {!$loads} {
      fail "[$current getName] drives nothing on [$output getName]"
    }
  }
  dict incr counts "$kind chains"
  dict incr counts "$kind buffers" $length
}

# Buffers in a loop have no source and are missed above.
if {[dict size $counted] != $total} {
  fail "[expr {$total - [dict size $counted]}] of $total hold buffers are on no chain from a source"
}

# RESULT
puts "TOTAL $total"
set chains 0
foreach key [lsort [dict keys $counts]] {
  puts [format "COUNT %-28s %6d" $key [dict get $counts $key]]
  if {[string match "* chains" $key]} {
    incr chains [dict get $counts $key]
  }
}
puts "hold_sources: PASS $total hold buffers in $chains chains"
