# DATABASE
# The first round reads the flavour swap's database and its extraction. The
# second reads the first's result, extracted after its routing, so that its
# repairs see the routed wires of the first round's edits. Each round writes
# its own result, so that either can run again on the same input.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [dict get {1 5_4_vt.odb 2 5_4_eco.odb} $round]
set input_parasitics [dict get {1 5_4_routed.spef 2 5_4_eco.spef} $round]
set stem [dict get {1 5_4_eco 2 5_4_eco_round2} $round]
set output [dict get {1 5_4_eco.odb 2 5_route.odb} $round]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input 5_route.sdc
set block [ord::get_db_block]
set start_time [clock seconds]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]

# SCAN OUTPUTS
# The flow's SDC bounds the paths to the scan outputs by the shift period,
# since it leaves scan_en free. Sign-off's func mode times them against 5% of
# the functional period outside, the tighter of the two modes, and found
# u_tile_7/scan_out[0] to scan_out[28] at -10.5 ps at SS on the sixth pass,
# which this session did not see. The bound is taken off here, so that the
# repairs below see these paths as sign-off does.
unset_path_exceptions -to [get_ports {scan_out[*]}]

# PARASITICS
# flow/top/extract.tcl extracts the routed database in a session of its own,
# ahead of the flavour swap. The swap changes masters only, so the wires and
# the file still agree. The rules have one corner, and each timing corner
# reads it under its own name, as sign-off reads one file for each corner.
set corners {slow fast}
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/$input_parasitics
}

# After read_spef the resizer sees no parasitics source and falls back to
# wire-load models for every net (EST-0027). With the placement source, only
# the nets that an edit touches are estimated again, and the rest keep their
# extracted values.
est::set_parasitics_src placement

# FIGURES
# The pins and ports over a limit at one corner.
proc violators {check corner} {
  set file $::env(REPORTS_DIR)/${::stem}_${check}_$corner.rpt
  report_check_types -$check -violators -scenes $corner > $file
  set stream [open $file]
  set names {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(\S+)\s.*VIOLATED} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  return $names
}

proc figures {label} {
  global corners setup round
  set line "ECO round $round $label:"
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set setup $corner [sta::worst_slack_scene $scene max]
    append line [format " %s setup %.1f ps, hold %.1f ps, %d slew and %d cap violators;" $corner \
      [expr {[dict get $setup $corner] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [llength [violators max_slew $corner]] [llength [violators max_capacitance $corner]]]
  }
  puts [string trimright $line ";"]
}
figures before
set start_setup [sta::worst_slack_cmd max]

# NOTHING TO REPAIR
# The second round leaves a result that already meets every aim as it is.
proc clean {} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0
        || [llength [violators max_slew $corner]] || [llength [violators max_capacitance $corner]]} {
      return 0
    }
  }
  return 1
}
if {$round == 2 && [clean]} {
  puts "ECO round 2: nothing to repair, the first round's result is kept as it is"
  file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/$output
  exit
}

# Each net's pins with their cells and places, before any edit. A net whose
# pins differ afterwards loses its wires, since a resized or moved cell's pins
# no longer meet them.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]@[$inst getOrient]"
  }
  return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

remove_fillers

# GLOBAL ROUTE
# Every net keeps the routing stage's guides. The global router follows the
# edits below in incremental mode and routes again only the nets that they
# change, with the stage's own layers and adjustments.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# CLOCK
# Far clock sinks and late port registers, ahead of the data repairs, in the
# first round only.
if {$round == 1} {
  source [file join [file dirname [info script]] eco_clock.tcl]
  figures "after the clock edits"
}

# SLEW AND CAPACITANCE
# The SDC sets the kit's 320 ps on every pin, the tile's inputs and the ports
# too. The 10% margin allows for the new nets' routes against their
# estimates.
repair_design -slew_margin 10 -cap_margin 10

# repair_design leaves a long net into an output port alone (scan_out[31]
# at 616 ps on the fifth pass). A port still over the limit gets a buffer
# beside it, inside the core, which leaves the long net an ordinary one for a
# second round.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 3.0]
set ports {}
foreach corner $corners {
  foreach name [violators max_slew $corner] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
      dict set ports $name $bterm
    }
  }
}
set serial 0
dict for {name bterm} $ports {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port_buffer_$serial -net_name eco_port_net_$serial
  incr serial
}
puts "ECO ports: $serial output ports over the slew limit get a buffer beside them"
if {$serial} {
  repair_design -slew_margin 10 -cap_margin 10
}
figures "after repair_design"

# SETUP
# Routing the changed nets again moves setup by a few ps either way: without
# this step the fifth pass came out at -1.0 ps at SS from +0.8 ps. Setup is
# repaired to a 5 ps margin first, and no buffer is removed, so that the
# edits stay sizing and new cells.
repair_timing -setup -setup_margin 5 -skip_buffer_removal -max_passes 50
figures "after setup repair"

# HOLD
# Both corners at once, with scan_en free, so that shift paths into scan
# inputs are repaired too. The 5 ps margin covers the flow's distance to
# sign-off on the swapped database (0.4 ps at FF), flat timing's further
# 2 ps, and the new buffers' estimated wires. A buffer goes in only where
# setup keeps 10 ps.
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_passes 50
figures "after hold repair"

# LEGALISATION
# Cells that were neither added nor resized are locked, so that only the
# ECO's own cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    lappend changed $net
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  }
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $changed {
  destroy_wire $net
}
puts "ECO routing: $added cells added, [llength $changed] nets with changed pins lose their wires"

# PIN ACCESS
# The router can stop with DRT-1231 at the end of its first round, on a pin
# of a net that was not edited and whose access the kept wires block (two
# scan-enable nets on the fifth pass). The ECO then names those nets in
# <stem>_blocked.txt and stops, and the make target runs it once more, in a
# new session that destroys their wires up front. A second detailed_route in
# the same session kept the first one's 3,553 markers and never cleared them.
set blocked_file $::env(RESULTS_DIR)/${stem}_blocked.txt
set blocked 0
if {[file exists $blocked_file]} {
  set stream [open $blocked_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name of $blocked_file not found"
    }
    destroy_wire $net
    incr blocked
  }
  close $stream
}
puts "ECO routing: $blocked nets named in $blocked_file lose their wires"

# DETAILED ROUTE
# The router keeps every other wire.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 $route_args]

set route_start [clock seconds]
if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: detailed_route stopped ($message), and $pin is no pin of a net"
    }
    lappend names [[$iterm getNet] getName]
  }
  if {![llength $names]} {
    error "ECO: detailed_route stopped: $message"
  }
  set stream [open $blocked_file a]
  puts $stream [join [lsort -unique $names] \n]
  close $stream
  error "ECO: DRT-1231 on [llength [lsort -unique $names]] nets that were not edited, named in $blocked_file for the next run"
}
set violations [drt::detailed_route_num_drvs]
puts "ECO routing: detailed_route took [expr {([clock seconds] - $route_start) / 60}] minutes and left $violations violations"

# Rerouted long nets can break the antenna rules again, so the routing
# stage's repair rounds follow, as many as it allows.
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
  }
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
# extract_parasitics drops the router's patch shapes from the database, which
# left sign-off's routing check with thousands of spacing markers on the
# sixth pass. The database is therefore written before extraction and kept
# only if the extracted figures hold.
set routed_file $::env(RESULTS_DIR)/${stem}_routed.odb
orfs_write_db $routed_file

# The routed result is extracted with the routing stage's rules and judged
# against the figures it started from.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
}
figures after
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format end -group_path_count 30 -slack_max 0
report_check_types -max_slew -max_capacitance -violators
puts "ECO: [expr {([clock seconds] - $start_time) / 60}] minutes"

if {$violations > 0} {
  error "ECO: detailed_route left $violations violations, and the database is not written"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets, and the database is not written"
}
# New wires shift setup by a picosecond or two either way. A result that
# loses setup is refused only where it misses, or misses by more than before.
if {[sta::worst_slack_cmd max] < min($start_setup, 0.0)} {
  error [format "ECO: worst setup fell from %.1f to %.1f ps, and the database is not written" \
    [expr {$start_setup * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
# Hold can still miss after the first round, where a new clock buffer's
# routed wires come out slower than their estimate (segment_q[95] of bank 7
# at -5.3 ps at SS on the eighth pass). The second round repairs it on the
# extracted wires, and its result must meet hold.
if {$round == 2} {
  foreach corner $corners {
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    if {$hold < 0} {
      error [format "ECO: hold at %s is %.1f ps after the second round, and the database is not written" \
        $corner [expr {$hold * 1e12}]]
    }
  }
}
file rename -force $routed_file $::env(RESULTS_DIR)/$output
