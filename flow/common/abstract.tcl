if {[info exists ::env(VIEW_DATABASE)]} {
  read_db $::env(VIEW_DATABASE)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}

file mkdir $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
