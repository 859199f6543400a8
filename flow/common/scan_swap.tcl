# The kit's scan flop SDFH has the pins of DFFHQN plus SE and SI, so odb
# refuses swapMaster. Each flop is rebuilt under its own name instead.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "scan enable net $::env(SCAN_ENABLE) not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "Swapped $swapped flops for scan flops"
