# Detailed routing took up to 12 ps of hold from the tile's input paths, so
# the repair at global route keeps 15 ps at the top. With 20 ps it worked
# through 1,905 endpoints, one at a time, for over half an hour.
set ::env(HOLD_SLACK_MARGIN) 15

# SLEW MARGIN
# Placement repairs 10% inside the slew limit. On one net in ten the routed
# slew came out over 1.29 times the placement estimate, so the repair at
# global route, the last before detailed routing, keeps 20%.
set ::env(SLEW_MARGIN) 20

# CLOCK WIRES
# With the tree's double-spacing rule on its 560 nets, global routing kept
# overflow at the rotator column and then relaxed the rule one net per ten
# rounds. The rule is taken off every clock net before routing instead.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "Took the non-default rule off $relaxed clock nets"

# HORIZONTAL LAYERS
# The overflow that remained (126 on M2, M4 and M6 after five rounds, 11 with
# these at 0.15) lies in the rotator column and the bank-pair channels, so the
# west-to-east layers give up less of their tracks.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15


# CLOCK LAYERS
# The tree step estimates clock wires with M5's resistance, but the platform
# lets global routing put them on M4, where the rotator column's crossing
# buses made them detour. In the fourth pass, routed from M4 up, 694 clock
# nets lost 1,235 ps of wire delay against the estimate, 97 ps on one trunk
# to the read-path gates, and hold repair then stood at -113 ps on the read
# registers. From M5 up the loss was 729 ps, 28 ps on that trunk.
set_routing_layers -clock M5-M7
