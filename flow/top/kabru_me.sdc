current_design kabru_me

# MODE
# The flow runs without SIGNOFF_SCAN and leaves scan_en and scan_mode free,
# so that shift paths are timed at the functional period and get hold repair.
set shift [expr {[info exists ::env(SIGNOFF_SCAN)] && $::env(SIGNOFF_SCAN)}]
if {$shift} {
  set period 10000
} else {
  set period 1000
}
set ring_period 10000

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODES
# Sign-off holds scan_en and scan_mode low in func and high in shift.
if {[info exists ::env(SIGNOFF_SCAN)]} {
  set_case_analysis $::env(SIGNOFF_SCAN) [get_ports {scan_en scan_mode}]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their cells carry 10%.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# SLEW
# The kit's cells state 320 ps, but the tile's view states no limit on its
# inputs. Set on the design, the limit reaches every pin, the tile's too.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

proc port_budget {edge budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget [get_ports $inputs]
    set_input_delay {*}$edge -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget [get_ports $outputs]
    set_output_delay {*}$edge -min 0 [get_ports $outputs]
  }
}

# WINDOW STREAM
port_budget $clk_edge 400 {win_tdata[*] win_tvalid win_tlast} {win_tready}

# WINDOW REQUESTS
port_budget $clk_edge 500 {req_ready} {req_valid req_data[*]}

# VECTORS
port_budget $clk_edge 450 {vec_ready} {vec_valid vec_data[*]}

# REGISTER RING
port_budget $ring_edge 4000 {ring_in_valid ring_in_write ring_in_addr[*] ring_in_data[*] ring_out_ready} \
  {ring_in_ready ring_out_valid ring_out_write ring_out_addr[*] ring_out_data[*]}

# SCAN
# Chains 0 to 35 shift on clk and chain 36 on ring_clk. Shift gives each port
# 40% of the shift period outside. In func mode the scan ports carry nothing
# and the specification sets them no budget, so they get 5% of the period
# outside, which keeps them constrained: a tile's chain ends run from its pins
# to the die edge, which a 40% budget at 1 GHz would not leave room for.
if {$shift} {
  set scan_budget_clk [expr {0.4 * $period}]
  set scan_budget_ring [expr {0.4 * $ring_period}]
} else {
  set scan_budget_clk [expr {0.05 * $period}]
  set scan_budget_ring [expr {0.05 * $ring_period}]
}
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
port_budget $clk_edge $scan_budget_clk $clk_scan_in $clk_scan_out
port_budget $ring_edge $scan_budget_ring {scan_in[36]} {scan_out[36]}
port_budget $clk_edge $scan_budget_clk {scan_en scan_mode} {}

# Sign-off holds scan_en and scan_mode constant and times the scan ports at the
# shift period. The flow runs at the functional period with both free, so the
# paths from and to the scan ports get the shift period as a bound instead.
if {![info exists ::env(SIGNOFF_SCAN)]} {
  set_max_delay -from [get_ports {scan_en scan_mode scan_in[*]}] 10000
  set_max_delay -to [get_ports {scan_out[*]}] 10000
}

# RESETS
# rst_n and ring_rst_n are asynchronous and enter four-flop synchronisers. One
# clk period bounds the wire to the first stage, and in scan mode the bypass
# into the domain's resets. Hold does not apply to an asynchronous input.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The flow leaves scan_mode free, so the synchronisers' scan bypass carries
# rst_n and ring_rst_n into every reset of their domains. That path is used in
# scan mode only, where sign-off times it at the shift period, and the flow
# gives it the same bound. The wires into the first synchroniser stages keep
# one clk period, as sign-off's func mode times them.
if {![info exists ::env(SIGNOFF_SCAN)]} {
  set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 10000
  set first_stages [get_cells -quiet {u_clk_reset.stage\[1\]* u_ring_reset.stage\[1\]*}]
  if {[llength $first_stages] == 2} {
    set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $first_stages $period
  }
}

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing between them is a two-flop
# synchroniser or held data that is sampled only after a synchronised
# handshake, at least one clk period after launch. Each direction is bounded
# by that period, and hold does not apply across the domains.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
