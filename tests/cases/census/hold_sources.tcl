# HOLD BUFFERS BY SOURCE
# Counts the hold buffers (hold*) of an engine database by what drives the
# first buffer of each chain: a top port by name, a register, an SRAM, other
# logic, or a macro output pin. Usage:
#   DB=<build>/kabru_me/results/6_final.odb openroad -exit -no_init hold_sources.tcl
read_db $::env(DB)
set block [ord::get_db_block]
proc is_hold {inst} { return [string match hold* [$inst getName]] }
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  # only the first buffer of a chain counts
  set a [$inst findITerm A]
  set net [$a getNet]
  set drv ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
  if {$drv ne "" && [is_hold [$drv getInst]]} continue
  if {$drv eq ""} {
    set bts [$net getBTerms]
    if {[llength $bts] > 0} { regsub {\[.*} [[lindex $bts 0] getName] {} bn; set kind "port $bn" } else {
      set kind "none"
      foreach it [$net getITerms] { if {[$it getIoType] eq "OUTPUT"} { regsub {\[.*} [[$it getMTerm] getName] {} pn; set kind "macro [[[$it getInst] getMaster] getName] $pn" } }
    }
  } else {
    set d [$drv getInst]
    set name [$d getName]
    set master [[$d getMaster] getName]
    set pin [[$drv getMTerm] getName]
    if {[string match u_tile_* $name] && $master eq "kabru_tile"} { regsub {\[.*} $pin {} pin; set kind "tile $pin" } \
    elseif {[string match fakeram* $master]} { set kind "sram" } \
    elseif {[string match DFF* $master] || [string match SDF* $master]} { set kind "register" } \
    else { set kind "logic" }
  }
  # chain length
  set len 1; set cur $inst
  while 1 {
    set out [[$cur findITerm Y] getNet]; set next ""
    foreach it [$out getITerms] { if {[$it isInputSignal] && [is_hold [$it getInst]]} { set next [$it getInst] } }
    if {$next eq ""} break
    incr len; set cur $next
  }
  dict incr counts "$kind chains"
  dict incr counts "$kind buffers" $len
}
puts "TOTAL $total"
foreach k [lsort [dict keys $counts]] { puts [format "COUNT %-28s %6d" $k [dict get $counts $k]] }
