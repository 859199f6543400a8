TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON := $(abspath $(TILE_FLOW)/../common)
RTL := $(abspath $(TILE_FLOW)/../../rtl)

export PLATFORM = asap7
export DESIGN_NAME = kabru_tile
export DESIGN_NICKNAME = kabru_tile

# SYNTHESIS
export VERILOG_FILES = $(RTL)/kabru_pkg.sv $(RTL)/kabru_clock_gate.sv \
                       $(sort $(wildcard $(RTL)/kabru_tile*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_FLOW)/kabru_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map for the slow corner, with the stock adder map and Yosys's own ABC pass
# left out, so that the carry-save trees come out as plain gates that the
# resizer can size.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The first flavour gives the flops, clock buffers and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# The core is 202 rows by 2060 sites, 6067 um2, for 58% once scan, the tree
# and repair have added 8% to the synthesised 3280 um2. An even row count puts
# both boundary rails on VSS, upright or mirrored.
export DIE_AREA = 0 0 113.4 56.7
export CORE_AREA = 1.08 1.08 112.32 55.62
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl

# SCAN
export SCAN_CHAINS = 4
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export PLACE_DENSITY = 0.62

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired with 10 ps to spare, as flat timing at the top reads a
# block's hold a few picoseconds worse than the block alone.
export HOLD_SLACK_MARGIN = 10
export PROJECT_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route.tcl
