# EXTRACTION
# The routed database's parasitics, written for the flavour swap, which reads
# them in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# NET NAMES
# The clock tree's buffers and their output nets share one name, and the
# timer then reads a SPEF node such as clock_pad_32:16 as a pin of the
# buffer and drops the net's wires. Such nets take a suffix before
# extraction, and the later stages read this database.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"
orfs_write_db $::env(RESULTS_DIR)/5_4_named.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_routed.spef
