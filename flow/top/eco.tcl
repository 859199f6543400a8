# DATABASE
# The routed and filled database is read, and 5_4_eco.odb is written beside it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]

# EXTRACTION
# The final stage extracts with the same rules, one set for both corners.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}
extract 5_4_eco_before

# The timer has the extracted wires, but the resizer sees no parasitics
# source and falls back to wire-load models for every net (EST-0027). On the
# fourth pass that made repair_design find 1,148 slew violations where the
# extracted wires had 16, and 1,700 buffers routed to -402.7 ps. With the
# placement source, only the nets that an edit touches are estimated again
# and the rest keep their extracted values.
est::set_parasitics_src placement

# FIGURES
# Port registers are judged as sign-off judges them: each register's latency
# midway between its early and late arrival, against the mean of all
# registers at the same corner, within 5% of the period.
set clock clk
set port_patterns {win_* req_* vec_*}
set period 1000.0
set skew_limit [expr {0.05 * $period}]

# The timer's pin for a database pin, and the middle of some timer pins in
# microns.
proc sta_pin {iterm} {
  return [get_pins [pin_name $iterm]]
}

proc middle {pins} {
  set xs 0
  set ys 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr xs $x
    incr ys $y
  }
  set n [llength $pins]
  return [list [ord::dbu_to_microns [expr {$xs / $n}]] [ord::dbu_to_microns [expr {$ys / $n}]]]
}

proc figures {label} {
  global clock port_patterns skew_limit
  set over {}
  set worst 0.0
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    dict set over $corner 0
    foreach iterm [port_register_clocks $clock $port_patterns] {
      set offset [expr {[pin_latency [sta_pin $iterm] $corner] - $mean}]
      if {abs($offset) > $skew_limit} {
        dict incr over $corner
      }
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  puts [format "ECO %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps; port registers over %.0f ps: %d slow, %d fast, worst %.1f ps" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $skew_limit [dict get $over slow] [dict get $over fast] $worst]
}
figures before
report_worst_slack -max
report_worst_slack -min
report_tns

# What the database holds before any edit: each instance's master, and each
# net's pins with their cells and places. A resized cell's pins have other
# shapes, and its old wires would no longer reach them. A net whose pins differ afterwards is routed
# again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]"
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

# PORT REGISTERS
# The tree step aligned the port registers on estimated wires; routed, the
# slow corner still had some 75 ps early or late. An early group of registers
# on one leaf net gets a buffer ahead of its clock pins, then another while it
# stays early, up to four; a late register moves to the buffer of its branch
# that reaches it nearest the mean. The aim is 25 ps, inside the 50 ps limit,
# so that the other corners follow.
set aim 25.0
set slow_mean [mean_clock_arrival $clock slow]
set registers [port_register_clocks $clock $port_patterns]
set delayed 0
set moved 0
set early {}
foreach iterm $registers {
  set pin [sta_pin $iterm]
  set offset [expr {[pin_latency $pin slow] - $slow_mean}]
  if {$offset < -$aim} {
    dict lappend early [[$iterm getNet] getName] $pin
  } elseif {$offset > $aim} {
    set best [nearest $iterm [buffers_below [branch_root [$iterm getNet]]] $slow_mean]
    if {$best ne "" && [[$best findITerm Y] getNet] ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
}
set serial 0
dict for {net_name pins} $early {
  for {set round 0} {$round < 4} {incr round} {
    set offsets {}
    foreach pin $pins {
      lappend offsets [expr {[pin_latency $pin slow] - $slow_mean}]
    }
    set offsets [lsort -real $offsets]
    # The latest of the group decides, so that none is pushed late.
    if {[lindex $offsets end] >= -$aim} {
      break
    }
    # A large group gets a stronger cell, so that its clock pins keep a sharp edge.
    set delay_cell [expr {[llength $pins] <= 4 ? "BUFx2_ASAP7_75t_L" : [llength $pins] <= 12 ? "BUFx4f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [middle $pins] -buffer_name eco_clock_delay_$serial -net_name eco_clock_delay_net_$serial
    incr serial
    incr delayed
  }
}
puts "ECO port registers: $delayed delay buffers ahead of early groups, $moved late registers moved up their branch"

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at the typical corner. In the third pass
# the pins over it sat at the ends of long wires (two read-path clock gates
# on one delay buffer's net, 104 ps), where the corners' slews differ little.
# Each pin over 50 ps at the slow corner joins a cluster of its net's pins
# within 30 um, and each cluster gets a buffer at its middle, which then
# drives it.
set slew_limit 50.0
set clusters {}
foreach pin [get_pins */CLK] {
  if {![llength [get_property $pin clocks]] || [get_property $pin slew_max] <= $slew_limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set placed 0
  set index 0
  foreach cluster $clusters {
    lassign $cluster cluster_net cluster_x cluster_y members
    if {$cluster_net eq $net && [ord::dbu_to_microns [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]] <= 30.0} {
      lset clusters $index 3 [concat $members [list $pin]]
      set placed 1
      break
    }
    incr index
  }
  if {!$placed} {
    lappend clusters [list $net $x $y [list $pin]]
  }
}
set split 0
foreach cluster $clusters {
  lassign $cluster net x y pins
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $pins \
    -location [middle $pins] -buffer_name eco_clock_split_$split -net_name eco_clock_split_net_$split
  puts "ECO clock slew: [llength $pins] pins of [get_full_name $net] behind eco_clock_split_$split"
  incr split
}
figures "after clock edits"

# DATA
# Slew and capacitance 20% inside the kit's limits, as in the stages before,
# then setup and hold with small margins. The tile's Liberty gives its inputs
# no slew limit, so on the third pass a scan input's 525 um net reached
# u_tile_3 with 1.8 ns of slew and only flat timing saw it. The kit's 320 ps
# is set on the whole design here, tile pins included.
# The margins allow for every net being routed again below. The fifth pass
# lost 60 ps of setup and 32 ps of hold from global to detailed route.
set_max_transition 320 [current_design]
puts "ECO slew violations before repair: [sta::max_slew_violation_count]"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 10 -max_passes 50
figures "after repair"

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

# ROUTING
# Every signal wire is destroyed and the design is routed again from global
# route, with the global-route stage's settings and hook. Destroying only the
# changed nets' wires left the detailed router with 1,435,258 violations at
# 30% of its first round on the third pass. With the global router in
# incremental mode during repair, repair_timing stopped on GRT-0703 on the
# fifth pass.
set changed 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO routing: $changed nets with changed pins; wires of $destroyed nets destroyed"

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The router takes the flow's own settings, as in the routing stage.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 $route_args]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again, so the routing
# stage's repair rounds follow, as many as it allows.
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract 5_4_eco_after
figures after
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
