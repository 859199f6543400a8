current_design kabru_tile

# MODE
# The flow runs without SIGNOFF_SCAN and leaves scan_en free, so that shift
# paths are timed at the functional period and get hold repair.
set shift [expr {[info exists ::env(SIGNOFF_SCAN)] && $::env(SIGNOFF_SCAN)}]
if {$shift} {
  set period 10000
} else {
  set period 1000
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Sign-off modes hold the scan enable low in func and high in shift.
if {[info exists ::env(SIGNOFF_SCAN)]} {
  set_case_analysis $::env(SIGNOFF_SCAN) [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# SLEW
# The kit's cells state 320 ps. Set on the design, the limit also binds the
# ports, which the tile's view otherwise leaves without one.
set_max_transition 320 [current_design]

# PORT BUDGETS
# Inputs arrive by 60% of the period from the spine's flops, and outputs
# leave with half the period left for the path to the reduction. The spine
# clocks the flops that feed the tile no earlier than the tile's own mean
# arrival, so an input changes at least one clock-to-output time (30 ps at
# FF) after it. With a minimum of 0 the fifth pass put 1,779 hold buffers on
# the tile's inputs, 130 ps of them on the worst rotator path at SS.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$outside -min 30 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SCAN ENABLE IN THE FLOW
# The enable switches only at the shift period, ten functional cycles, so its
# fan-out to every scan flop and clock gate gets ten cycles for setup here.
# Sign-off holds it constant in both modes, where these paths do not exist.
if {![info exists ::env(SIGNOFF_SCAN)]} {
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}
