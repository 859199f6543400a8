# Detailed routing took up to 12 ps of hold from the input paths at the fast
# corner, so the repair at global route keeps 20 ps instead of 10.
set ::env(HOLD_SLACK_MARGIN) 20
