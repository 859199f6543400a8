FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := $(CURDIR)/build
PYTHON ?= python3
# Extra arguments for both levels' sign-off runs, such as --record. A run
# with --release compares its figures with the committed record, so the
# record is written in a run of its own first.
SIGNOFF_ARGS ?=

export FLOW_HOME

# The platform overwrites DONT_USE_CELLS from a design config, so the list
# goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# ABC takes SLVT wherever it is no larger, which put a third of the cells in
# it. Synthesis maps without it, and repair uses it only where a path needs it.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

.PHONY: all
all: tile-place

# ONE LEVEL OF THE FLOW
# $(1) design, $(2) its folder under flow/
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES)

# A stage runs when the digest of its settings and inputs differs from the
# one stored after its last run, whatever the files' dates.
# $(1) design, $(2) folder, $(3) stage, $(4) flow stages whose settings count,
# $(5) stage before, $(6) extra inputs, $(7) flow targets, $(8) dont-use list
define stage
	@if $(PYTHON) flow/common/stamp.py $(BUILD)/$(1)/stamps/$(3) \
	    $(foreach name,$(4),--stage $(name)) --config flow/$(2)/config.mk \
	    $(if $(5),--previous $(BUILD)/$(1)/stamps/$(5)) --inputs $(6) -- \
	    $(call orfs,$(1),$(2)) 'DONT_USE_CELLS=$(8)'; then \
	  echo "$(1) $(3) is up to date"; \
	else \
	  $(call orfs,$(1),$(2)) 'DONT_USE_CELLS=$(8)' $(7) && \
	  mv $(BUILD)/$(1)/stamps/$(3).new $(BUILD)/$(1)/stamps/$(3); \
	fi
endef

# $(1) target prefix, $(2) design, $(3) folder. A script that a hook sources
# is named in $(1)_STAGE_inputs, since no setting points at it.
define level
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-clean

# Sign-off reads the synthesised netlist as 1_synth.v.
$(1)-synth:
	$$(call stage,$(2),$(3),synth,synth,,$$($(1)_synth_inputs),do-yosys-canonicalize do-yosys do-1_synth,$$(SYNTH_DONT_USE))
	@cp $(BUILD)/$(2)/results/1_2_yosys.v $(BUILD)/$(2)/results/1_synth.v

$(1)-floorplan: $(1)-synth
	$$(call stage,$(2),$(3),floorplan,floorplan,synth,$$($(1)_floorplan_inputs),do-floorplan,$$(DONT_USE))

$(1)-place: $(1)-floorplan
	$$(call stage,$(2),$(3),place,place,floorplan,$$($(1)_place_inputs),do-place,$$(DONT_USE))

$(1)-cts: $(1)-place
	$$(call stage,$(2),$(3),cts,cts,place,$$($(1)_cts_inputs),do-cts,$$(DONT_USE))

$(1)-grt: $(1)-cts
	$$(call stage,$(2),$(3),grt,grt,cts,$$($(1)_grt_inputs),do-5_1_grt,$$(DONT_USE))

$(1)-route: $(1)-grt
	$$(call stage,$(2),$(3),route,route,grt,$$($(1)_route_inputs),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$$(DONT_USE))

$(1)-final: $(1)-$$($(1)_before_final)
	$$(call stage,$(2),$(3),final,final,$$($(1)_before_final),$$($(1)_final_inputs),do-finish do-gds,$$(DONT_USE))

$(1)-clean:
	rm -rf $(BUILD)/$(2)
endef

tile_floorplan_inputs := flow/common/scan_swap.tcl
tile_cts_inputs := flow/common/post_cts.tcl
top_cts_inputs := flow/common/post_cts.tcl flow/top/clock_procs.tcl
top_vt_inputs := flow/top/extract.tcl flow/top/vt_swap.tcl
top_eco_inputs := flow/top/eco.tcl flow/top/eco_clock.tcl
tile_before_final := route
top_before_final := eco

$(eval $(call level,tile,kabru_tile,tile))
$(eval $(call level,top,kabru_me,top))

# FLAVOUR SWAP
# On the routed top, cells of failing paths change flavour within their
# footprint, which needs no new wire. The result, 5_4_vt.odb, goes to the
# routed ECO.
.PHONY: top-vt

top-vt: top-route
	@if $(PYTHON) flow/common/stamp.py $(BUILD)/kabru_me/stamps/vt --stage route --config flow/top/config.mk \
	    --previous $(BUILD)/kabru_me/stamps/route --inputs $(top_vt_inputs) -- $(top_orfs); then \
	  echo "kabru_me vt is up to date"; \
	else \
	  $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/top/extract.tcl RUN_LOG_NAME_STEM=5_4_extract && \
	  $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/top/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_vt_swap && \
	  mv $(BUILD)/kabru_me/stamps/vt.new $(BUILD)/kabru_me/stamps/vt; \
	fi

# ROUTED ECO
# Hold, slew and capacitance are repaired on the swapped database, and only
# the nets that the repair changed are routed again. A second round repairs
# what the first round's new wires missed, on their extraction, and its
# result stands as 5_route.odb for the final stage. Each round reads only the
# file of the one before, so any of them can run again. Where the router
# stops on a pin without access (DRT-1231), the round names the pin's net in
# its _blocked.txt file and runs once more in a new session.
.PHONY: top-eco

eco_round = rm -f $(BUILD)/kabru_me/results/$(2)_blocked.txt; \
  { $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=$(2) ECO_ROUND=$(1) || \
    { test -s $(BUILD)/kabru_me/results/$(2)_blocked.txt && \
      $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=$(2)_again ECO_ROUND=$(1); }; }

top-eco: top-vt
	@if $(PYTHON) flow/common/stamp.py $(BUILD)/kabru_me/stamps/eco --stage route --config flow/top/config.mk \
	    --previous $(BUILD)/kabru_me/stamps/vt --inputs $(top_eco_inputs) -- $(top_orfs); then \
	  echo "kabru_me eco is up to date"; \
	else \
	  $(call eco_round,1,5_4_eco) && \
	  $(call eco_round,2,5_4_eco_round2) && \
	  mv $(BUILD)/kabru_me/stamps/eco.new $(BUILD)/kabru_me/stamps/eco; \
	fi

# TILE CHECKS
.PHONY: tile-check tile-picture tile-route-picture top-route-picture

tile-check: tile-place
	openroad -exit -no_splash -no_init flow/check_floorplan.tcl

# TOP FLOORPLAN CHECK
# The top's pins are placed in the first two steps of placement. top-io runs
# just those under a stamp of its own, so that the check never starts the
# rest of placement, and top-place runs them again in its own stage.
.PHONY: top-io top-check

top-io: top-floorplan
	$(call stage,kabru_me,top,io,place,floorplan,,do-3_1_place_gp_skip_io do-3_2_place_iop,$(DONT_USE))

top-check: top-io
	CHECK_ODB=$(BUILD)/kabru_me/results/3_2_place_iop.odb openroad -exit -no_splash -no_init flow/top/check_floorplan.tcl

tile-picture: tile-place
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(BUILD)/kabru_tile/results/3_3_place_gp.odb \
	  PICTURE_PNG=$(BUILD)/kabru_tile/global_place.png openroad -no_splash -gui -exit flow/common/picture.tcl

tile-route-picture: tile-final
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(BUILD)/kabru_tile/results/6_final.odb PICTURE_WIDTH=800 \
	  PICTURE_PNG=$(BUILD)/kabru_tile/final.png openroad -no_splash -gui -exit flow/common/picture.tcl

top-route-picture: top-final
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(BUILD)/kabru_me/results/6_final.odb PICTURE_WIDTH=800 \
	  PICTURE_PNG=$(BUILD)/kabru_me/final.png openroad -no_splash -gui -exit flow/common/picture.tcl

# TILE VIEWS
# The abstract and each corner's Liberty are written in sessions of their own,
# so that no view takes another corner's delays.
TILE_VIEWS := $(BUILD)/kabru_tile/views
tile_views_inputs := flow/common/views.tcl flow/common/view_arcs.tcl flow/common/abstract.tcl
tile_orfs = $(call orfs,kabru_tile,tile) 'DONT_USE_CELLS=$(DONT_USE)'
tile_view = $(tile_orfs) run VIEWS_DIR=$(TILE_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/common/$(1).tcl \
  RUN_LOG_NAME_STEM=7_$(1)$(if $(2),_$(2)) $(if $(2),VIEW_CORNER=$(2))

.PHONY: tile-views

tile-views: tile-final
	@if $(PYTHON) flow/common/stamp.py $(BUILD)/kabru_tile/stamps/views --stage generate_abstract \
	    --config flow/tile/config.mk --previous $(BUILD)/kabru_tile/stamps/final \
	    --inputs $(tile_views_inputs) -- $(tile_orfs); then \
	  echo "kabru_tile views are up to date"; \
	else \
	  $(call tile_view,abstract) && \
	  $(call tile_view,views,slow) && \
	  $(call tile_view,views,fast) && \
	  $(call tile_view,views,typical) && \
	  mv $(BUILD)/kabru_tile/stamps/views.new $(BUILD)/kabru_tile/stamps/views; \
	fi

# PROVISIONAL TILE VIEWS
# Until the tile is routed, the top is synthesised and placed against views
# of the placed tile. The top's configuration takes the routed views as soon
# as they exist.
.PHONY: tile-provisional

provisional_view = $(tile_orfs) run VIEWS_DIR=$(BUILD)/kabru_me/provisional \
  VIEW_DATABASE=$(BUILD)/kabru_tile/results/3_place.odb RUN_SCRIPT=$(CURDIR)/flow/common/$(1).tcl \
  RUN_LOG_NAME_STEM=7_provisional_$(1)$(if $(2),_$(2)) $(if $(2),VIEW_CORNER=$(2))

tile-provisional: tile-place
	$(call provisional_view,abstract)
	$(call provisional_view,views,slow)
	$(call provisional_view,views,fast)
	$(call provisional_view,views,typical)

top-synth: $(if $(wildcard $(BUILD)/kabru_tile/views/kabru_tile.lef),,tile-provisional)

# TILE SIGN-OFF
# The top's macro entry reads the report from this folder.
.PHONY: tile-signoff

tile-signoff: tile-final
	signoff run signoff/kabru_tile.toml $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(BUILD)/signoff/kabru_tile

# ---------------------------------------------------------------------------
# TOP REPORTS
# Pictures, slow-corner timing and global-route congestion of the placed top.
.PHONY: top-report

top-report: top-place
	$(call orfs,kabru_me,top) 'DONT_USE_CELLS=$(DONT_USE)' \
	  run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl RUN_LOG_NAME_STEM=report_place

# ---------------------------------------------------------------------------
# ENGINE VIEWS AND HAND-OFF
# The engine's abstract and Liberty are written like the tile's, one corner a
# session, with the SRAMs' typical view and the tile's view of each corner.
.PHONY: top-views handoff

TOP_VIEWS := $(BUILD)/kabru_me/views
SRAM_LIB_FILES := $(foreach ram,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)
top_orfs = $(call orfs,kabru_me,top) 'DONT_USE_CELLS=$(DONT_USE)'
# $(1) the engine's folder, kabru_me or kabru_me_ports, $(2) script, $(3) corner
engine_view = $(call orfs,$(1),top) 'DONT_USE_CELLS=$(DONT_USE)' run VIEWS_DIR=$(BUILD)/$(1)/views \
  RUN_SCRIPT=$(CURDIR)/flow/$(if $(filter views,$(2)),top,common)/$(2).tcl \
  RUN_LOG_NAME_STEM=7_$(2)$(if $(3),_$(3)) $(if $(3),VIEW_CORNER=$(3)) \
  'VIEW_MACRO_LIBS=$(SRAM_LIB_FILES) $(TILE_VIEWS)/kabru_tile_CORNER.lib'
top_view = $(call engine_view,kabru_me,$(1),$(2))

top-views: top-final
	$(call top_view,abstract)
	$(call top_view,views,slow)
	$(call top_view,views,fast)
	$(call top_view,views,typical)

# ---------------------------------------------------------------------------
# PORT ECO
# On the signed-off engine, every port whose net inside the engine holds a
# long wire, or reaches more than one pin, gets one buffer at its pin
# (flow/top/ports_eco.tcl), so that the engine's views state each port as the
# chip sees it. Only the new cells move and only their nets are routed again.
# The flow's final stage then writes the database, netlist, SPEF and GDS in
# build/kabru_me_ports as it does for the engine, and the views are written
# the same way. Integration takes this engine.
PORTS := $(BUILD)/kabru_me_ports
ports_orfs = $(call orfs,kabru_me_ports,top) 'DONT_USE_CELLS=$(DONT_USE)'
ports_eco_inputs := flow/top/ports_eco.tcl
.PHONY: top-ports top-ports-views top-ports-signoff

top-ports: top-final
	@if $(PYTHON) flow/common/stamp.py $(PORTS)/stamps/eco --stage route --stage final --config flow/top/config.mk \
	    --previous $(BUILD)/kabru_me/stamps/final --inputs $(ports_eco_inputs) -- $(ports_orfs); then \
	  echo "kabru_me_ports eco is up to date"; \
	else \
	  mkdir -p $(PORTS)/results && \
	  $(ports_orfs) run RUN_SCRIPT=$(CURDIR)/flow/top/ports_eco.tcl RUN_LOG_NAME_STEM=5_ports_round1 \
	    PORTS_BASE=$(BUILD)/kabru_me/results ECO_ROUND=1 && \
	  $(ports_orfs) run RUN_SCRIPT=$(CURDIR)/flow/top/ports_eco.tcl RUN_LOG_NAME_STEM=5_ports_round2 \
	    PORTS_BASE=$(BUILD)/kabru_me/results ECO_ROUND=2 && \
	  $(ports_orfs) do-finish do-gds && \
	  mv $(PORTS)/stamps/eco.new $(PORTS)/stamps/eco; \
	fi

# The ECO's Liberty is written from flat timing, one file for each sign-off
# mode and corner (flow/top/flat_views.tcl). The six sessions run side by
# side on VIEW_CORES threads each, about 3.6 GB apiece, and each keeps its
# log in the flow's log folder.
VIEW_CORES ?= 2
ports_view = $(ports_orfs) run VIEWS_DIR=$(PORTS)/views RUN_SCRIPT=$(CURDIR)/flow/top/flat_views.tcl \
  RUN_LOG_NAME_STEM=7_flat_views_$(1)_$(2) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
  TILE_RESULTS_DIR=$(BUILD)/kabru_tile/results OPENROAD_EXE=$(STA) NUM_CORES=$(VIEW_CORES)

top-ports-views: top-ports
	rm -rf $(PORTS)/views
	$(call engine_view,kabru_me_ports,abstract)
	@status=0; pids=; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call ports_view,$${mode},$${corner}) > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^Input slew limit\|Error" $(PORTS)/logs/7_flat_views_*.log; exit $$status
	tclsh flow/top/supply_pins.tcl $(PORTS)/views/kabru_me.lef $(PORTS)/views/kabru_me_*_*.lib

top-ports-signoff: top-ports
	signoff run signoff/kabru_me_ports.toml $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(BUILD)/signoff/kabru_me_ports

# HAND-OFF
# GDS, LEF, Liberty at the three corners (the engine's for each sign-off mode
# too), netlist and SPEF of each level, and
# one SDC for each sign-off mode, in build/handoff. handoff-pack takes results
# that are already built, from any BUILD folder, and checks what it packed.
# The flow's own 6_final.sdc stays out: it leaves scan_en free and bounds the
# scan ports, which no sign-off mode does.
HANDOFF := $(BUILD)/handoff
# The engine is packed from the port ECO's folder.
HANDOFF_ENGINE ?= kabru_me_ports
signoff_modes = $(shell sed -n '/^\[\[mode\]\]/,/^$$/s/^name = "\(.*\)"$$/\1/p' signoff/$(1).toml)
# $(1) design, $(2) flow folder, $(3) mode, $(4) macro views, $(5) build folder
handoff_sdc = $(call orfs,$(5),$(2)) run RUN_SCRIPT=$(CURDIR)/checks/handoff_sdc.tcl \
  RUN_LOG_NAME_STEM=8_handoff_sdc_$(3) HANDOFF_MODE=$(3) HANDOFF_CONFIG=$(CURDIR)/signoff/$(1).toml \
  HANDOFF_DIR=$(HANDOFF)/$(1) $(if $(4),'HANDOFF_MACRO_LIBS=$(4)')

.PHONY: handoff-pack handoff-check

handoff: tile-views top-ports-views
	$(MAKE) --no-print-directory handoff-pack

handoff-pack:
	@for pair in kabru_tile:kabru_tile kabru_me:$(HANDOFF_ENGINE); do \
	  design=$${pair%%:*}; folder=$(BUILD)/$${pair#*:}; \
	  rm -rf $(HANDOFF)/$$design && mkdir -p $(HANDOFF)/$$design && \
	  cp $$folder/results/6_final.gds $(HANDOFF)/$$design/$$design.gds && \
	  cp $$folder/results/6_final.v $(HANDOFF)/$$design/$$design.v && \
	  cp $$folder/results/6_final.spef $(HANDOFF)/$$design/$$design.spef && \
	  cp $$folder/views/$$design.lef $$folder/views/$${design}_*.lib $(HANDOFF)/$$design/ || exit 1; \
	done
	@test -n "$(call signoff_modes,kabru_tile)" && test -n "$(call signoff_modes,kabru_me)"
	@for mode in $(call signoff_modes,kabru_tile); do \
	  $(call handoff_sdc,kabru_tile,tile,$$mode,,kabru_tile) || exit 1; \
	done
	@for mode in $(call signoff_modes,kabru_me); do \
	  $(call handoff_sdc,kabru_me,top,$$mode,$(SRAM_LIB_FILES) $(TILE_VIEWS)/kabru_tile_CORNER.lib,$(HANDOFF_ENGINE)) || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-check

# READ CHECK
# The views as integration reads them: the kit's LEF and Liberty with the
# engine's, a small netlist around the engine, and a path through it at each
# corner, then each GDS against its LEF. Both parts run to their end.
HANDOFF_HOST := $(CURDIR)/tests/cases/handoff/kabru_me_host.v

handoff-check:
	@status=0; \
	$(call orfs,kabru_me,top) run RUN_SCRIPT=$(CURDIR)/checks/handoff_read.tcl RUN_LOG_NAME_STEM=8_handoff_read \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_HOST=$(HANDOFF_HOST) || status=1; \
	$(PYTHON) checks/handoff_gds.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(HANDOFF) kabru_tile kabru_me || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# PROJECT CHECKS
# Checks that sign-off does not make. Flat timing and the rotator run in sta
# through the flow's run target, which gives them the platform's library
# lists, one session for each mode and corner.
STA ?= $(shell command -v sta)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast typical
# The engine's checks read the port ECO's result, which integration takes.
# ENGINE=kabru_me runs them on the engine's own final database.
ENGINE ?= kabru_me_ports
engine_built := $(if $(filter kabru_me_ports,$(ENGINE)),top-ports,top-final)
top_check = $(call orfs,$(ENGINE),top) run TILE_RESULTS_DIR=$(BUILD)/kabru_tile/results \
  RUN_SCRIPT=$(CURDIR)/checks/$(1).tcl RUN_LOG_NAME_STEM=check_$(1)$(if $(2),_$(2))
figures = $(call orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/checks/design_figures.tcl \
  RUN_LOG_NAME_STEM=check_figures_$(3) FIGURES_CORNER=$(3)

.PHONY: top-flat-timing top-rotator tile-figures top-figures
.PHONY: tile-scan-flush top-scan-flush top-four-state checks

top-flat-timing: $(engine_built) tile-final
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call top_check,flat_timing,$${mode}_$$corner) OPENROAD_EXE=$(STA) \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner || status=1; \
	done; done; exit $$status

top-rotator: $(engine_built) tile-final
	$(call top_check,rotator_nets)
	$(call top_check,rotator) OPENROAD_EXE=$(STA)

# The tile's views against flat timing, path by path, in both modes at every
# corner. The flat session picks the paths and the hierarchical one compares.
# This check and the next keep their reports in folders of their own, since
# their flat sessions write copies of the kit's Liberty into the reports
# folder, and the checks run side by side in make signoff.
.PHONY: top-view-correlation top-port-views

view_correlation = $(call top_check,view_correlation,$(1)_$(2)_$(3)) OPENROAD_EXE=$(STA) \
  REPORTS_DIR=$(BUILD)/$(ENGINE)/reports/view_correlation SIGNOFF_CONFIG=$(CURDIR)/signoff/$(ENGINE).toml \
  TILE_VIEWS_DIR=$(TILE_VIEWS) VIEW_TIMING=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3)

top-view-correlation: $(engine_built) tile-views
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call view_correlation,flat,$${mode},$${corner}) && \
	  $(call view_correlation,hier,$${mode},$${corner}) || status=1; \
	done; done; exit $$status

# The engine's Liberty against flat timing at every port, in both modes at
# every corner. The flat session writes its figures and the port constraints,
# and the view session times the Liberty in a host netlist under the same
# constraints.
engine_views := $(if $(filter kabru_me_ports,$(ENGINE)),top-ports-views,top-views)
port_views = $(call top_check,port_views,$(1)_$(2)_$(3)) OPENROAD_EXE=$(STA) \
  REPORTS_DIR=$(BUILD)/$(ENGINE)/reports/port_views PORT_VIEWS_DIR=$(BUILD)/$(ENGINE)/views \
  SIGNOFF_CONFIG=$(CURDIR)/signoff/$(ENGINE).toml PORT_TIMING=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3)

top-port-views: $(engine_built) tile-views $(engine_views)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call port_views,flat,$${mode},$${corner}) && \
	  $(call port_views,view,$${mode},$${corner}) || status=1; \
	done; done; exit $$status

tile-figures: tile-final
	$(call figures,kabru_tile,tile,slow)
	$(call figures,kabru_tile,tile,fast)

top-figures: $(engine_built)
	$(call figures,$(ENGINE),top,slow)
	$(call figures,$(ENGINE),top,fast)

tile-scan-flush: tile-final
	$(PYTHON) checks/scan_flush.py --top kabru_tile --chains 4 \
	  --work $(BUILD)/checks/tile_scan_flush $(BUILD)/kabru_tile/results/6_final.v

top-scan-flush: $(engine_built) tile-final
	$(PYTHON) checks/scan_flush.py --top kabru_me --chains 37 \
	  --model models/fakeram7_64x256.sv --model models/fakeram_256x128.sv --model models/fakeram_256x64.sv \
	  --work $(BUILD)/checks/top_scan_flush $(BUILD)/$(ENGINE)/results/6_final.v $(BUILD)/kabru_tile/results/6_final.v

top-four-state:
	$(PYTHON) checks/four_state.py --work $(BUILD)/checks/top_four_state

# The bench with checks bound inside the design, which sign-off's bench may
# not hold. With the survivors of the mutant draw it fails on mutant 106
# (runs/mutants.rst).
.PHONY: internal-checks internal-checks-mutants

internal-checks:
	$(PYTHON) tests/internal/run.py --build $(BUILD)/checks/internal

internal-checks-mutants:
	$(PYTHON) tests/internal/run.py --build $(BUILD)/checks/internal --mutants

# CELL CENSUS
# The top's cells by kind at placement, after the tree and at the end.
.PHONY: top-cell-census

top-cell-census: top-final
	@for stage in 3_place 4_cts 6_final; do \
	  $(call orfs,kabru_me,top) run RUN_SCRIPT=$(CURDIR)/checks/cell_census.tcl \
	    RUN_LOG_NAME_STEM=check_cell_census_$$stage CENSUS_DB=$(BUILD)/kabru_me/results/$$stage.odb || exit 1; \
	done

# Every project check, each run to its end so that one failure hides no other.
check_targets := top-four-state tile-figures tile-scan-flush top-figures top-cell-census \
  top-flat-timing top-view-correlation top-port-views top-rotator top-scan-flush

checks:
	@status=0; for check in $(check_targets); do \
	  $(MAKE) --no-print-directory $$check || { echo "check $$check failed"; status=1; }; \
	done; exit $$status

# ---------------------------------------------------------------------------
# FULL SIGN-OFF
# From a clean checkout: the tile to GDS and its views, the engine against
# them, the port ECO on the engine, then sign-off of the tile, the engine and
# the ECO, and the project checks. Each step is its own make, so that the
# engine's configuration finds the routed tile's views and the tile's
# sign-off report. Sign-off runs on SIDE_CORES threads beside the flow: the
# tile's beside the engine's flow, the engine's beside the port ECO, and the
# ECO's beside the views. The checks follow, three at a time. Each sign-off
# keeps its log in build/signoff. The pairs are chosen by memory: the ECO's
# routing peaks at 25 GB, a sign-off run at 15 GB and the six views at
# 22 GB. Once built, the levels are not looked at again by these makes,
# whose thread counts differ from the flow's.
SIDE_CORES ?= 4
signoff_built := -o tile-final -o tile-views -o top-final -o top-views -o top-ports -o top-ports-views
.PHONY: top-signoff signoff

top-signoff: top-final
	signoff run signoff/kabru_me.toml $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(BUILD)/signoff/kabru_me

signoff:
	$(MAKE) --no-print-directory tile-views
	@mkdir -p $(BUILD)/signoff; status=0; top=; ports=; \
	$(MAKE) --no-print-directory $(signoff_built) tile-signoff NUM_CORES=$(SIDE_CORES) \
	  > $(BUILD)/signoff/kabru_tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory top-final || status=1; \
	wait $$tile || status=1; cat $(BUILD)/signoff/kabru_tile.log; \
	if [ $$status = 0 ]; then \
	  $(MAKE) --no-print-directory $(signoff_built) top-signoff NUM_CORES=$(SIDE_CORES) \
	    > $(BUILD)/signoff/kabru_me.log 2>&1 & top=$$!; \
	  $(MAKE) --no-print-directory top-ports || status=1; \
	fi; \
	if [ $$status = 0 ]; then \
	  $(MAKE) --no-print-directory $(signoff_built) top-ports-signoff NUM_CORES=$(SIDE_CORES) \
	    > $(BUILD)/signoff/kabru_me_ports.log 2>&1 & ports=$$!; \
	  $(MAKE) --no-print-directory -o top-final -o top-ports -j2 top-views top-ports-views || status=1; \
	fi; \
	if [ $$status = 0 ]; then \
	  $(MAKE) --no-print-directory $(signoff_built) -k -j3 $(check_targets) || status=1; \
	fi; \
	if [ -n "$$top" ]; then wait $$top || status=1; cat $(BUILD)/signoff/kabru_me.log; fi; \
	if [ -n "$$ports" ]; then wait $$ports || status=1; cat $(BUILD)/signoff/kabru_me_ports.log; fi; \
	exit $$status
