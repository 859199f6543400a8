# The load that a tile view's scan_out[0] sees at the level above, and its
# clock-to-output delay there, at SS with an ideal clock.
#   VIEW_LIB=build/kabru_tile/views/kabru_tile_slow.lib sta -no_splash -exit tests/cases/views/output_cap.tcl
# A view that gives the output the tile's own net as capacitance shows it in
# "Pin capacitance" and in the delay; the net has only the buffer's input
# (0.36 to 0.51 fF) otherwise.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob -nocomplain $platform/*_SS_nldm_*.lib*]
if {![llength $libs] || ![info exists ::env(VIEW_LIB)] || ![file exists $::env(VIEW_LIB)]} {
  error "output_cap: set FLOW_HOME to the flow and VIEW_LIB to a tile view"
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIB)
read_verilog [file join [file dirname [info script]] output_cap.v]
link_design output_cap
create_clock -name clk -period 1000 [get_ports clk]
set_load 0 [get_ports y]
set_output_delay 0 -clock clk [get_ports y]
report_net s
report_checks -to [get_ports y] -fields {cap slew} -digits 2
