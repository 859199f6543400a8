TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
RTL := $(PROJECT_ROOT)/rtl
export FLOW_COMMON := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = kabru_me
export DESIGN_NICKNAME = kabru_me

# HARDENED TILE
# The tile's own views replace the provisional ones as soon as they exist.
TILE_VIEWS := $(PROJECT_ROOT)/build/kabru_tile/views
ifeq ($(wildcard $(TILE_VIEWS)/kabru_tile.lef),)
  TILE_VIEWS := $(PROJECT_ROOT)/build/kabru_me/provisional
endif

# SRAMS
SRAMS = fakeram7_64x256 fakeram_256x128 fakeram_256x64
SRAM_LIBS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(TILE_VIEWS)/kabru_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/kabru_tile_slow.lib

# The tile's layout goes into the GDS. The kit's SRAMs have no layout, so
# their cells stay empty.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/kabru_tile/results/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# SYNTHESIS
# The tile is a Liberty cell here, so its RTL stays out.
export VERILOG_FILES = $(RTL)/kabru_pkg.sv \
                       $(filter-out %/kabru_pkg.sv %/kabru_tile.sv %/kabru_tile_lane.sv %/kabru_tile_select.sv %/kabru_tile_tree.sv, \
                         $(sort $(wildcard $(RTL)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_FLOW)/kabru_me.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# CORNERS
# The SRAMs have one typical view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/kabru_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/kabru_tile_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# FLOORPLAN
# 982 rows hold two rows of 56.7 um tiles and a 151.7 um spine, whose tile-bus
# channels are 29.1 um. Global route then put about 2,180 wires across the
# bank column next to the rotator, 71% of its tracks, against 85% with 23 um
# channels. The core's centre is the die's, so the rotator column and the clock
# pin sit in the middle.
export DIE_AREA = 0 0 600 267.3
export CORE_AREA = 1.08 1.08 598.92 266.22
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# SCAN
export SCAN_ENABLE = scan_en
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl

# ELECTRICAL REPAIR
# The second pass left 207 pins above the kit's 320 ps slew at the slow
# corner after routing, most at the ends of long wires that the estimate at
# global route had passed, so global route repairs 20% inside the limits
# (flow/top/global_route.tcl). At placement a 20% slew margin added 700
# buffers in 426 nets, against 459 in 288 at 10% and 324 in 211 with none.
# Of the 213 nets that only the 20% margin repaired, 186 had neither a setup
# path under 100 ps of slack nor a slew within 5% of the limit (the top's
# cell census record, "Repair margins at placement"). The placement's repair
# aims 10% inside, which keeps a margin for legalisation. The capacitance
# margin changed no cell at placement. With 10% the eighth pass had 541
# routed cells fewer, and seven west port registers up to 52.1 ps early of
# the mean against the 50 ps port skew limit, which the routed ECO's clock
# edits now bring back (flow/top/eco_clock.tcl).
export SLEW_MARGIN = 10
export CAP_MARGIN = 20

# CLOCK TREE
# clock_tree.tcl builds the trunk from the clock pin to hubs at the centre,
# in both tile-bus channels, towards the tiles and at both edges, with a chain
# to each tile's clock pin, and hangs every other sink from its nearest hub.
# The tree builder then builds the nets below the hubs and below each clock
# gate (its clusters hold 16 sinks within 25 um), and post_cts.tcl pads each
# branch to its target arrival, brings the port registers to the mean, reads
# the constraints again, so that port budgets follow the tree, and repairs
# setup and hold.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export PROJECT_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
# Thirty rounds cleared the overflow of the first pass; -allow_congestion lets
# the stage finish and report any that is left rather than stop.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
