proc fail {message} {
  puts "rotator_nets: FAIL $message"
  exit 1
}

# INPUTS
set database $::env(RESULTS_DIR)/6_final.odb
foreach file [list {*}$::env(SLOW_LIB_FILES) $database] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set reports $::env(REPORTS_DIR)
file mkdir $reports
set lengths $reports/rotator_nets.csv
set result $reports/rotator_nets.rpt
file delete $lengths $result

# Liberty tells the database which masters are sequential.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# READ REGISTERS
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_read_path.g_bank*.segment_q*} $name] || [string match {u_read_path.reference_register*} $name]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  fail "no read or reference registers (u_read_path.*) in $database"
}

# ROTATOR CONE
# Nets are followed from the registers' outputs through combinational cells
# and stop at flops, clock gates and macros. A net is on the way to a tile
# when it reaches an in_window or in_reference pin directly or through the
# nets after it.
set frontier {}
foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
set after [dict create]
set tile_pin [dict create]
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set name [$net getName]
  if {[dict exists $after $name]} {
    continue
  }
  dict set after $name {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq "kabru_tile"} {
      if {[string match in_window* $pin] || [string match in_reference* $pin]} {
        dict set tile_pin $name "[$inst getName]/$pin"
      }
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict lappend after $name [[$output getNet] getName]
        lappend frontier [$output getNet]
      }
    }
  }
}

set on_path [dict create]
dict for {name pin} $tile_pin {
  dict set on_path $name $pin
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name nexts} $after {
    if {[dict exists $on_path $name]} {
      continue
    }
    foreach next $nexts {
      if {[dict exists $on_path $next]} {
        dict set on_path $name [dict get $on_path $next]
        set changed 1
        break
      }
    }
  }
}
if {![dict size $on_path]} {
  fail "no net from the [llength $registers] registers reaches a tile input pin"
}

# ROUTED LENGTHS
# The command finds nets by the timer's names, which carry no escapes, and
# reports the database's names.
report_wire_length -net [lmap name [dict keys $on_path] {string map {\\ {}} $name}] -detailed_route -file $lengths
set rows {}
set stream [open $lengths]
gets $stream header
while {[gets $stream line] >= 0} {
  if {![regexp {^drt: (\S+) ([0-9.]+) [0-9]+$} $line -> name length]} {
    fail "unparsed line in $lengths: $line"
  }
  lappend rows [list $length $name [dict get $on_path $name]]
}
close $stream
if {[llength $rows] != [dict size $on_path]} {
  set reported {}
  foreach row $rows {
    dict set reported [lindex $row 1] 1
  }
  set absent [lsearch -all -inline -not -exact [lmap name [dict keys $on_path] {expr {[dict exists $reported $name] ? "" : $name}}] ""]
  fail "[llength $rows] routed lengths for [dict size $on_path] nets in $lengths, none for [lindex $absent 0] and [expr {[llength $absent] - 1}] more"
}
set rows [lsort -real -decreasing -index 0 $rows]
lassign [lindex $rows 0] longest net pin
if {$longest <= 0} {
  fail "the rotator nets have no routed wire in $database"
}

set stream [open $result w]
puts $stream "registers [llength $registers] nets [llength $rows]"
foreach row $rows {
  puts $stream [format "%.2f %s %s" {*}$row]
}
close $stream
puts [format "rotator_nets: PASS longest %.2f um, net %s towards %s (%d nets from %d registers, %s)" \
  $longest $net $pin [llength $rows] [llength $registers] $result]
