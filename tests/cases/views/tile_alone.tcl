# The tile timed alone at SS with its own SPEF: clock-to-output arrival at
# scan_out[0] and out_valid for the loads of the view's first four columns,
# to set against the view's tables (times the SDC's 1.05 late derate).
#   TILE_RESULTS=build/kabru_tile/results openroad -no_splash -exit tests/cases/views/tile_alone.tcl
# As in flow/common/views.tcl, the driving cell is left out and the SPEF is
# read again after each load.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set results $::env(TILE_RESULTS)
foreach lib [glob $platform/*_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc [file join [file dirname [info script]] .. .. .. flow tile kabru_tile.sdc]
foreach port {scan_out[0] out_valid} {
  foreach load {1.44 2.88 5.76 11.52} {
    set_load $load [get_ports $port]
    read_spef $results/6_final.spef
    puts "tile_alone: $port at $load fF"
    report_checks -to [get_ports $port] -path_delay max -format end
  }
}
