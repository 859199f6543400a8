# Detailed routing took up to 12 ps of hold from the tile's input paths, so
# the repair at global route keeps 20 ps at the top as well.
set ::env(HOLD_SLACK_MARGIN) 20
