# OUTLINE
# initialize_floorplan snaps a core that is off the site grid without a word,
# and the top plans with these exact numbers, so stop instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set rows [llength [$block getRows]]
if {[$core dx] % [$site getWidth] || [$core dy] != $rows * [$site getHeight] || $rows % 2} {
  error "core [$core dx] x [$core dy] is not an even number of whole rows of whole sites"
}

# SCAN FLOPS
source $::env(FLOW_COMMON)/scan_swap.tcl
