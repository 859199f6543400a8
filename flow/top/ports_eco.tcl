# DATABASE
# The first round starts from the signed-off engine, its final database and
# SPEF, read from PORTS_BASE, and inserts the port buffers. The second reads
# the first's routed result and its extraction, and repairs what the new
# wires moved, such as a neighbour's slew that their coupling raised. Hold is
# judged at TT as well, so a typical corner joins the flow's two.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set results $::env(RESULTS_DIR)
set input [dict get [list 1 $::env(PORTS_BASE)/6_final.odb 2 $results/5_ports_round1.odb] $round]
set input_parasitics [dict get [list 1 $::env(PORTS_BASE)/6_final.spef 2 $results/5_ports_round1.spef] $round]
set stem 5_ports_round$round
set start_time [clock seconds]
set tile_slow_lib [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *kabru_tile_slow.lib]
set srams [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) *kabru_tile*]
if {$tile_slow_lib eq ""} {
  error "ports ECO: the tile's slow view is not among ADDITIONAL_LIBS"
}
set ::env(CORNERS) "slow fast typical"
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $srams \
  [string map {_slow.lib _typical.lib} $tile_slow_lib]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
# The flow's stages set the list themselves, so a script that loads the
# database on its own must too.
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# The flow's SDC bounds the scan outputs by the shift period. Sign-off's func
# mode gives them 5% of the functional period, the tighter bound, as in the
# flow's own ECO.
unset_path_exceptions -to [get_ports {scan_out[*]}]

set corners $::env(CORNERS)
foreach corner $corners {
  read_spef -corner $corner $input_parasitics
}
est::set_parasitics_src placement

# FIGURES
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
  set line "ports ECO round $::round $label:"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f ps, hold %.1f ps, %d slew and %d cap violators;" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [llength [violators max_slew $corner]] [llength [violators max_capacitance $corner]]]
  }
  puts [string trimright $line ";"]
}
figures before

proc missed {} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      return 1
    }
  }
  return 0
}
proc overloaded {} {
  foreach corner $::corners {
    if {[llength [violators max_slew $corner]] || [llength [violators max_capacitance $corner]]} {
      return 1
    }
  }
  return 0
}
if {$round == 1 && ([missed] || [overloaded])} {
  error "ports ECO: the base database does not meet its limits, and the ECO would hide that"
}
if {$round == 2 && ![missed] && ![overloaded]} {
  puts "ports ECO round 2: nothing to repair, the first round's result is kept as it is"
  file copy -force $input $results/5_route.odb
  file copy -force $::env(PORTS_BASE)/6_final.sdc $results/5_route.sdc
  exit
}

# Each net's pins with their cells and places, before any edit.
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

if {$round == 1} {
  # PORT SELECTION
  # A Liberty pin states the port's whole net inside the engine as one
  # capacitance, which the chip's driver then sees undivided. A port gets a
  # buffer at its pin when its net holds more than 0.75 fF of wire, or reaches
  # more than one pin (the limit is derived in the integration notes, "Views").
  # Outputs are held to the same rule.
  set wire_limit 0.75

  proc wire_capacitance {net} {
    sta::redirect_string_begin
    report_net -digits 4 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "ports ECO: no wire capacitance in the report of [$net getName]"
    }
    return [expr {$high eq "" ? $low : $high}]
  }

  set selected {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set wire [wire_capacitance $net]
    set pins [llength [$net getITerms]]
    if {$wire > $wire_limit || $pins > 1} {
      lappend selected [list [$bterm getName] [$bterm getIoType] $wire $pins]
    }
  }
  set stream [open $::env(REPORTS_DIR)/ports_eco_selected.tsv w]
  puts $stream "port\tdirection\twire_ff\tpins"
  foreach entry $selected {
    puts $stream [join $entry \t]
  }
  close $stream
  puts "ports ECO: [llength $selected] ports selected, listed in ports_eco_selected.tsv"
}

remove_fillers

# GLOBAL ROUTE
# Every other net keeps its guides and wires. The global router follows the
# edits in incremental mode with the routing stage's layers and adjustments.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

if {$round == 1} {
  # PORT BUFFERS
  # Each buffer goes on the pin's centre, held inside the core, and the
  # legaliser takes it to the nearest free site. A clock port's buffer is the
  # tile's clock entry cell, and its output net stays a clock net.
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 1.0]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set added_buffers {}
  foreach entry $selected {
    lassign $entry name direction
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set is_clock [expr {$name in $clock_ports}]
    set master [expr {$is_clock ? "BUFx12f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
    if {$direction eq "INPUT"} {
      set loads [lmap iterm [$net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    } else {
      set loads [get_ports $name]
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set buffer [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_buffer -net_name port_net]
    set inst [$block findInst [get_full_name $buffer]]

    # The port must now meet only its buffer.
    set port_iterms [[$bterm getNet] getITerms]
    if {[llength $port_iterms] != 1 || [[lindex $port_iterms 0] getInst] ne $inst} {
      error "ports ECO: $name does not meet only its new buffer"
    }
    if {$is_clock} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
    lappend added_buffers [$inst getName]
  }
  puts "ports ECO: [llength $added_buffers] port buffers inserted"
  figures "after the port buffers"
}

# REPAIR
# Only what the buffers move is repaired, so there are no margins. Their
# nets are estimated from placement, and every other net keeps its SPEF.
repair_design -slew_margin 0 -cap_margin 0
figures "after repair_design"

# repair_design judges a net by its placement estimate. A long net that the
# new wires' coupling took over the limit passes that estimate, and was left
# as it was (eco_port_buffer_1's input, 335 ps at SS in the first round). A
# load pin still over the limit gets a buffer halfway along its net.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set serial 0
set buffered {}
foreach corner $corners {
  foreach name [violators max_slew $corner] {
    if {$name in $buffered} {
      continue
    }
    lappend buffered $name
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "ports ECO: $name is over the slew limit at $corner and is no input pin of a cell"
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "ports ECO: the net of $name has no driving cell"
    }
    lassign [centre [$iterm getInst]] load_x load_y
    lassign [centre [$driver getInst]] driver_x driver_y
    set x [ord::dbu_to_microns [expr {($load_x + $driver_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($load_y + $driver_y) / 2}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [get_pins $name] -location [list $x $y] -buffer_name slew_buffer -net_name slew_net
    incr serial
  }
}
if {$serial} {
  puts "ports ECO round $round: $serial pins over the slew limit get a buffer halfway along their nets"
  figures "after the slew buffers"
}
if {[missed]} {
  repair_timing -hold -hold_margin 0 -setup_margin 0 -max_passes 50
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_passes 50
  figures "after timing repair"
}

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
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    puts "ports ECO round $round: [$inst getName] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] um"
  }
}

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
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ports ECO round $round: $added cells added, [llength $changed] nets with changed pins lose their wires"

# DETAILED ROUTE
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
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "ports ECO round $round: detailed_route took [expr {([clock seconds] - $route_start) / 60}] minutes and left $violations violations"

# Rerouted nets can break the antenna rules again, so the routing stage's
# repair rounds follow, as many as it allows.
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 0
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
# extract_parasitics drops the router's patch shapes, so the database is
# written first and kept only if the extracted figures hold. The first
# round's result goes to the second whatever its slack and slew, which the
# second repairs on these extracted wires. The second's must meet them.
set routed_file $results/${stem}_routed.odb
orfs_write_db $routed_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$stem.spef
foreach corner $corners {
  read_spef -corner $corner $results/$stem.spef
}
figures after
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
puts "ports ECO round $round: [expr {([clock seconds] - $start_time) / 60}] minutes"

if {$violations > 0} {
  error "ports ECO: detailed_route left $violations violations, and the database is not written"
}
if {![design_is_routed]} {
  error "ports ECO: the design has unrouted nets, and the database is not written"
}
if {$round == 1} {
  file rename -force $routed_file $results/$stem.odb
  exit
}
if {[missed] || [overloaded]} {
  error "ports ECO: the routed result misses a limit after the second round, and the database is not written"
}
file rename -force $routed_file $results/5_route.odb
file copy -force $::env(PORTS_BASE)/6_final.sdc $results/5_route.sdc
