proc fail {message} {
  puts "rotator_report: FAIL $message"
  exit 1
}

# ROUTED NETS
# rotator_nets.tcl measures the nets on the top's database beforehand, since
# this session holds the flat netlist and no database.
set nets_report $::env(REPORTS_DIR)/rotator_nets.rpt
set database $::env(RESULTS_DIR)/6_final.odb
if {![file exists $nets_report] || ![file exists $database] || [file mtime $nets_report] < [file mtime $database]} {
  fail "no rotator_nets report newer than $database"
}
set stream [open $nets_report]
set counts [gets $stream]
set longest [gets $stream]
close $stream
if {![regexp {^registers [0-9]+ nets [0-9]+$} $counts] || ![regexp {^([0-9.]+) (\S+) (\S+)$} $longest -> length net tile_pin]} {
  fail "unparsed $nets_report"
}
if {$length <= 0} {
  fail "no routed length in $nets_report"
}

set ::env(FLAT_CORNER) slow
set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_design.tcl]

# READ REGISTERS
# Eight banks of 184-bit segments and the 128-bit reference row.
set bank_registers [get_cells -quiet {u_read_path.g_bank*.segment_q*}]
set reference_registers [get_cells -quiet {u_read_path.reference_register*}]
if {[llength $bank_registers] != 8 * 184 || [llength $reference_registers] != 128} {
  fail "[llength $bank_registers] bank and [llength $reference_registers] reference registers, not 1472 and 128"
}
set tile_pins [get_pins {u_tile_*/in_window[*] u_tile_*/in_reference[*]}]

# SETUP
set run rotator_func_slow
report_checks -path_delay max -from [concat $bank_registers $reference_registers] -through $tile_pins \
  -group_path_count 50 -endpoint_path_count 1 -format end > $reports/$run.ends.rpt
report_checks -path_delay max -from [concat $bank_registers $reference_registers] -through $tile_pins \
  -fields {slew capacitance fanout} -digits 1 > $reports/$run.path.rpt
set paths [find_timing_paths -path_delay max -from [concat $bank_registers $reference_registers] -through $tile_pins]
if {![llength $paths]} {
  fail "no paths from the read registers through the tile input pins"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set endpoint [get_full_name [get_property $worst endpoint]]

set summary [format "setup %+.1f ps at %s, longest bank-to-tile net %.2f um (%s towards %s)" \
  $slack $endpoint $length $net $tile_pin]
if {$slack < 0} {
  fail "negative slack: $summary"
}
puts "rotator_report func slow: PASS $summary"
