# Sunflower-PCA build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3

# Kit
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYPICAL := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS := $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
SRAM_LIBS_SLOW := $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
SRAM_LIBS_FAST := $(SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LAYER_MAP := $(KIT_DIR)/sg13g2.map

# GDS merge, by KLayout's Python module
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Synthesis
# The scan twins of the flops stay free for the scan swap after the floorplan.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1
SDC_INCLUDE_DIR := /opt/signoff

# RTL
TILE_RTL ?= rtl/tile_schedule_pkg.sv rtl/clock_gate.sv rtl/rotation_unit.sv rtl/schedule_control.sv \
  rtl/factor_bank.sv rtl/column_staging.sv rtl/direction_port.sv rtl/drain_fifo.sv rtl/tile_activity.sv \
  rtl/rotation_tile.sv
TOP_RTL ?= rtl/tile_schedule_pkg.sv $(filter-out rtl/tile_schedule_pkg.sv,$(wildcard rtl/*.sv))

# Build folders
TILE := build/tile
TOP ?= build/top
TILE_VIEWS := $(TILE)/views
TILE_NETLIST := $(TILE)/synth/synth.v
TOP_NETLIST := $(TOP)/synth/synth.v

# Constraints
TILE_SDC ?= constraints/rotation_tile_func.sdc
TOP_SDC ?= constraints/sunflower_pca_func.sdc
COMMON_SCRIPTS := $(addprefix flow/common/,kit.tcl constraints.tcl stages.tcl lef.tcl tracks.tcl scan_twins.tcl)

# A layout stage, run once its inputs change
# $(call stage,FOLDER,NAME,SCRIPT,INPUTS,ENVIRONMENT)
stage = scripts/stamp $(1)/stamps/$(2) $(1)/logs/$(2).log $(3) $(COMMON_SCRIPTS) $(4) \
  -- $(1)/$(2).odb -- env $(5) $(PNR_CMD) $(3)

.PHONY: all synth-tile synth-top tile-floorplan tile-place tile-spares tile-groute tile-cts tile-global tile-route \
  tile-final tile-eco tile-gds tile-views tile-picture tile-equivalence tile-early \
  ci-flow tile-check model-check unit-test schedule-check function-top \
  function-tile top-early count-tile count-placed trace-repair ci signoff signoff-tile signoff-top feed-points update-feed-points clean-tile FORCE

all: top-gds top-views

ci-flow: tile-spares tile-equivalence

# Tile synthesis
synth-tile: $(TILE)/stamps/synth

$(TILE)/stamps/synth: FORCE
	@scripts/stamp $@ $(TILE)/logs/synth.log $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) -- $(TILE_NETLIST) -- \
	  env SYNTH_TOP=rotation_tile SYNTH_DIR=$(TILE)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_LIBS="$(CELL_LIB_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES= SYNTH_RTL="$(TILE_RTL)" \
	  SYNTH_SDC=$(TILE_SDC) SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) SCAN_PINS_FREE=1 \
	  $(SYNTH_CMD) $(SYNTH_SCRIPT)

# Cell counts by module, from a synthesis that keeps the hierarchy
COUNTS := build/counts

count-tile: FORCE
	@mkdir -p $(COUNTS)/tile
	env SYNTH_TOP=rotation_tile SYNTH_DIR=$(COUNTS)/tile SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_KEEP_HIERARCHY=1 \
	  SYNTH_LIBS="$(CELL_LIB_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES= SYNTH_RTL="$(TILE_RTL)" \
	  SYNTH_SDC=$(TILE_SDC) SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) SCAN_PINS_FREE=1 \
	  $(SYNTH_CMD) $(SYNTH_SCRIPT) > $(COUNTS)/tile.log 2>&1

# Placed cells of both routed levels by cause
# A cell counts as synthesized logic only if the level's netlist names it,
# and a cell of no known cause stops the count.
TILE_LAYOUT_LEFS = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS=
TOP_LAYOUT_LEFS = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(SRAM_LEFS) $(TILE_HANDOFF)/rotation_tile.lef"
# The metal change keeps release 1.7's cells, so its netlist and stages name them.
TOP_LAYOUT_NETLIST = $(if $(filter 12_metal,$(TOP_FINAL)),$(TOP_BASE)/synth/synth.v,$(TOP_NETLIST))
TOP_LAYOUT_STAGES = $(if $(filter 12_metal,$(TOP_FINAL)),BUILD_DIR=$(TOP_BASE) FINAL_STAGE=11_eco,BUILD_DIR=$(TOP) FINAL_STAGE=$(TOP_FINAL))
run_openroad = openroad -no_splash -threads 1 -exit $(1) > $(2) 2>&1 || { grep -v '^\[INFO' $(2) | tail -n 5; false; }

count-placed: $(TILE)/stamps/final $(TOP)/stamps/final
	@mkdir -p $(COUNTS)
	$(TILE_LAYOUT_LEFS) DEF=$(TILE)/final.def NETLIST=$(TILE_NETLIST) \
	  $(call run_openroad,scripts/placed_cells.tcl,$(COUNTS)/placed_tile.log)
	$(TOP_LAYOUT_LEFS) DEF=$(TOP)/final.def NETLIST=$(TOP_LAYOUT_NETLIST) \
	  $(call run_openroad,scripts/placed_cells.tcl,$(COUNTS)/placed_top.log)
	@echo "rotation_tile:"; grep -v '^\[' $(COUNTS)/placed_tile.log
	@echo "sunflower_pca:"; grep -v '^\[' $(COUNTS)/placed_top.log

# Repair and hold buffers of both routed levels by tree and by the stage
# that made them
trace-repair: $(TILE)/stamps/final $(TOP)/stamps/final
	@mkdir -p $(COUNTS)
	$(TILE_LAYOUT_LEFS) DEF=$(TILE)/final.def NETLIST=$(TILE_NETLIST) BUILD_DIR=$(TILE) FINAL_STAGE=$(TILE_FINAL) \
	  $(call run_openroad,scripts/trace_repair.tcl,$(COUNTS)/repair_tile.log)
	$(TOP_LAYOUT_LEFS) DEF=$(TOP)/final.def NETLIST=$(TOP_LAYOUT_NETLIST) $(TOP_LAYOUT_STAGES) \
	  $(call run_openroad,scripts/trace_repair.tcl,$(COUNTS)/repair_top.log)
	@echo "rotation_tile:"; grep -v '^\[' $(COUNTS)/repair_tile.log
	@echo "sunflower_pca:"; grep -v '^\[' $(COUNTS)/repair_top.log

# Tile layout
TILE_ENV := BUILD_DIR=$(TILE) NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) SCAN_PINS_FREE=1 SCAN_ENABLE_AT_SHIFT=1 \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS= KIT_DIR=$(KIT_DIR) \
  LIBS_SLOW="$(CELL_LIB_SLOW)" LIBS_FAST="$(CELL_LIB_FAST)"

tile-floorplan: $(TILE)/stamps/01_floorplan
tile-place: $(TILE)/stamps/05_place
tile-spares: $(TILE)/stamps/05_spares
tile-groute: $(TILE)/stamps/06_groute
tile-cts: $(TILE)/stamps/07_cts
tile-global: $(TILE)/stamps/08_global
tile-route: $(TILE)/stamps/09_route
tile-final: $(TILE)/stamps/final
tile-eco: $(TILE)/stamps/11_eco

$(TILE)/stamps/01_floorplan: $(TILE)/stamps/synth FORCE
	@$(call stage,$(TILE),01_floorplan,flow/tile/floorplan.tcl,$(TILE_NETLIST) $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/02_scan: $(TILE)/stamps/01_floorplan FORCE
	@$(call stage,$(TILE),02_scan,flow/common/scan_swap.tcl,$(TILE)/01_floorplan.odb,$(TILE_ENV))

$(TILE)/stamps/03_pdn: $(TILE)/stamps/02_scan FORCE
	@$(call stage,$(TILE),03_pdn,flow/tile/pdn.tcl,$(TILE)/02_scan.odb $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/04_stitch: $(TILE)/stamps/03_pdn FORCE
	@$(call stage,$(TILE),04_stitch,flow/tile/scan.tcl,$(TILE)/03_pdn.odb $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/05_place: $(TILE)/stamps/04_stitch FORCE
	@$(call stage,$(TILE),05_place,flow/tile/place.tcl,flow/common/ties.tcl flow/common/trees.tcl $(TILE)/04_stitch.odb $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/05_spares: $(TILE)/stamps/05_place FORCE
	@$(call stage,$(TILE),05_spares,flow/tile/spares.tcl,flow/common/spares.tcl flow/common/ties.tcl flow/common/trees.tcl $(TILE)/05_place.odb $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/06_groute: $(TILE)/stamps/05_spares FORCE
	@$(call stage,$(TILE),06_groute,flow/tile/groute.tcl,$(TILE)/05_spares.odb $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/07_cts: $(TILE)/stamps/06_groute FORCE
	@$(call stage,$(TILE),07_cts,flow/tile/cts.tcl,$(TILE)/06_groute.odb $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/08_global: $(TILE)/stamps/07_cts FORCE
	@$(call stage,$(TILE),08_global,flow/tile/route.tcl,$(TILE)/07_cts.odb $(TILE_SDC),$(TILE_ENV) ROUTE_STEP=global)

$(TILE)/stamps/09_route: $(TILE)/stamps/08_global FORCE
	@$(call stage,$(TILE),09_route,flow/tile/route.tcl,$(TILE)/08_global.odb $(TILE_SDC),$(TILE_ENV) ROUTE_STEP=detail)

$(TILE)/stamps/10_fill: $(TILE)/stamps/09_route FORCE
	@$(call stage,$(TILE),10_fill,flow/common/fill.tcl,$(TILE)/09_route.odb,$(TILE_ENV))

$(TILE)/stamps/11_eco: $(TILE)/stamps/10_fill FORCE
	@$(call stage,$(TILE),11_eco,flow/common/eco.tcl,$(TILE)/10_fill.odb $(TILE_SDC),$(TILE_ENV) ROUTING_TOP_LAYER=Metal4)

# Final database
# An ECO round runs only when sign-off finds something left to mend; set
# TILE_FINAL=11_eco then.
TILE_FINAL ?= 10_fill

$(TILE)/stamps/final: $(TILE)/stamps/$(TILE_FINAL) FORCE
	@scripts/stamp $@ $(TILE)/logs/final.log $(TILE)/$(TILE_FINAL).odb $(TILE)/$(TILE_FINAL).def -- \
	  $(TILE)/final.odb $(TILE)/final.def -- \
	  sh -c 'cp $(TILE)/$(TILE_FINAL).odb $(TILE)/final.odb && cp $(TILE)/$(TILE_FINAL).def $(TILE)/final.def'

# Tile GDS, streamed from the final DEF over the kit's cell layouts
tile-gds: $(TILE)/stamps/gds

$(TILE)/stamps/gds: $(TILE)/stamps/final FORCE
	@scripts/stamp $@ $(TILE)/logs/gds.log flow/common/gds.py $(TILE)/final.def -- $(TILE)/final.gds -- \
	  env CELL_GDS=$(CELL_GDS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LAYER_MAP=$(LAYER_MAP) \
	  $(GDS_PYTHON) flow/common/gds.py $(TILE)/final.def $(TILE)/final.gds

# Constraints of the tile's views
# The driving cells are left out, since they would count into every arc.
$(TILE_VIEWS)/views.sdc: $(TILE_SDC) FORCE
	@mkdir -p $(TILE_VIEWS)
	@grep -v '^set_driving_cell' $(TILE_SDC) > $@

# Routed tile views for the top and the hand-off
# Each corner is written in a session of its own, since with several corners
# loaded every view gets the slow corner's clock to output.
TILE_HANDOFF := $(TILE)/handoff
VIEW_LIBS_slow := $(CELL_LIB_SLOW)
VIEW_LIBS_typical := $(CELL_LIB_TYPICAL)
VIEW_LIBS_fast := $(CELL_LIB_FAST)

tile-views: $(TILE)/stamps/handoff_slow $(TILE)/stamps/handoff_typical $(TILE)/stamps/handoff_fast

$(TILE)/stamps/handoff_%: $(TILE)/stamps/final $(TILE_VIEWS)/views.sdc FORCE
	@scripts/stamp $@ $(TILE)/logs/handoff_$*.log flow/tile/views.tcl flow/common/constraints.tcl flow/common/corner_wires.tcl scripts/lef_antenna.tcl \
	  $(TILE)/final.odb $(TILE_VIEWS)/views.sdc -- $(TILE_HANDOFF)/rotation_tile_$*.lib -- \
	  env BUILD_DIR=$(TILE) VIEW_DIR=$(TILE_HANDOFF) CORNER=$* LIBS="$(VIEW_LIBS_$*)" KIT_DIR=$(KIT_DIR) \
	  ANTENNA_LEFS="$(CELL_LEF)" \
	  SCAN_PINS_FREE=1 SDC=$(TILE_VIEWS)/views.sdc $(PNR_CMD) flow/tile/views.tcl

# Tile pictures, placed and routed
tile-picture: doc/images/rotation_tile_placed.png doc/images/rotation_tile_routed.png

doc/images/rotation_tile_routed.png: $(TILE)/stamps/final
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/final.def TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  IMAGE=$@ WIDTH=480 openroad -threads 2 -no_splash -exit flow/common/picture.tcl > $(TILE)/logs/picture_routed.log 2>&1

doc/images/rotation_tile_placed.png: $(TILE)/stamps/05_spares
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/05_spares.def TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  IMAGE=$@ openroad -threads 2 -no_splash -exit flow/common/picture.tcl > $(TILE)/logs/picture.log 2>&1

# Tile equivalence, placed and stitched netlist against the RTL
# The netlist before the spare stage is proved with the check for glitches on
# gated clocks, and the netlist with the spares without it, because the check
# takes the spare gates' enable, held low by a flop in reset, for a hazard.
tile-equivalence: $(TILE)/stamps/equivalence_place $(TILE)/stamps/equivalence

$(TILE)/stamps/equivalence_place: $(TILE)/stamps/05_place FORCE
	@scripts/stamp $@ $(TILE)/logs/equivalence_place.log $(TILE)/05_place.v $(TILE_RTL) $(EQ_JOB_TILE_PLACE) $(EQ_SCRIPTS) -- -- \
	  $(EQ_CMD) $(TILE)/eq_place rotation_tile $(EQ_JOB_TILE_PLACE) $(TILE)/05_place.v $(TILE)/synth/stages \
	  $(CELL_LIB_SLOW) scan_out $(TILE_RTL)

$(TILE)/stamps/equivalence: $(TILE)/stamps/05_spares FORCE
	@scripts/stamp $@ $(TILE)/logs/equivalence.log $(TILE)/05_spares.v $(TILE_RTL) $(EQ_JOB_TILE) $(EQ_SCRIPTS) -- -- \
	  $(EQ_CMD) $(TILE)/eq rotation_tile $(EQ_JOB_TILE) $(TILE)/05_spares.v $(TILE)/synth/stages \
	  $(CELL_LIB_SLOW) scan_out $(TILE_RTL)

# The glitch check's own test, on copies of the netlist before the spare stage
.PHONY: tile-equivalence-reject
tile-equivalence-reject: $(TILE)/stamps/05_place
	$(EQ_REJECT_CMD) $(TILE)/eq_reject 'u_bank.g_entry[0].u_clock_gate.u_cell' rotation_tile $(EQ_JOB_TILE_PLACE) \
	  $(TILE)/05_place.v $(TILE)/synth/stages $(CELL_LIB_SLOW) scan_out $(TILE_RTL)

# Tile constraints and taps before routing
tile-early: $(TILE)/stamps/05_spares
	signoff run signoff/rotation_tile.toml --early $(TILE)/05_spares.def --out build/ci/early-tile

# Top synthesis, with the tile as a black box from its routed views
synth-top: $(TOP)/stamps/synth

$(TOP)/stamps/synth: $(TILE)/stamps/handoff_slow FORCE
	@scripts/stamp $@ $(TOP)/logs/synth.log $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) \
	  $(TILE_HANDOFF)/rotation_tile_slow.lib $(TILE_HANDOFF)/rotation_tile.lef -- $(TOP_NETLIST) -- \
	  env SYNTH_TOP=sunflower_pca SYNTH_KEEP_HIERARCHY=1 SYNTH_DIR=$(TOP)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TILE_HANDOFF)/rotation_tile_slow.lib" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TILE_HANDOFF)/rotation_tile.lef" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES=rotation_tile SYNTH_RTL="$(TOP_RTL)" \
	  SYNTH_SDC=$(TOP_SDC) SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) SCAN_PINS_FREE=1 \
	  $(SYNTH_CMD) $(SYNTH_SCRIPT)

# Own checks of the model, the rotation unit and the schedule table
SIM_DIR := build/sim

model-check:
	@mkdir -p $(SIM_DIR)
	$(call sim_run,model_check_tb,tb/sunflower_model.sv tests/model_check_tb.sv,$(SIM_DIR)/model_check.log)
	@tail -n 1 $(SIM_DIR)/model_check.log

unit-test:
	@mkdir -p $(SIM_DIR)
	$(call sim_run,rotation_unit_tb,tb/sunflower_model.sv rtl/clock_gate.sv rtl/rotation_unit.sv $(SIM_CELL_MODELS) tests/unit/rotation_unit_tb.sv,$(SIM_DIR)/rotation_unit.log)
	@tail -n 1 $(SIM_DIR)/rotation_unit.log

schedule-check:
	$(PYTHON) scripts/tile_schedule.py --check rtl/tile_schedule_pkg.sv

# Sign-off of the function at both levels: lock, design, testbench, mutants
# and coverage
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

function-top:
	signoff run signoff/sunflower_pca.toml --only $(FUNCTION_CHECKS) -j 4 --out build/ci/signoff-top

function-tile:
	signoff run signoff/rotation_tile.toml --only $(FUNCTION_CHECKS) -j 4 --out build/ci/signoff-tile

# Early sign-off of the top on its placed database
top-early: $(TOP)/stamps/05_spares
	signoff run signoff/sunflower_pca.toml --early $(TOP)/05_spares.def --out build/ci/early-top

# Feed points of both grids for the static drop, from the final layouts
# The files that sign-off includes are committed; make feed-points fails when
# the layouts now give other points, and make update-feed-points rewrites
# them.
FEEDS_DIR := build/feeds
FEED_POINTS = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
  TILE_LEF=$(TILE_HANDOFF)/rotation_tile.lef TILE_DEF=$(TILE)/final.def TOP_DEF=$(TOP)/final.def \
  TILE_FEEDS=$(FEEDS_DIR)/rotation_tile.feeds.toml TOP_FEEDS=$(FEEDS_DIR)/sunflower_pca.feeds.toml \
  openroad -no_splash -threads 1 -exit scripts/feed_points.tcl > $(FEEDS_DIR)/feed_points.log 2>&1 \
  || { tail -n 5 $(FEEDS_DIR)/feed_points.log; false; }

feed-points: $(TILE)/stamps/final $(TOP)/stamps/final
	@mkdir -p $(FEEDS_DIR)
	@rm -f $(FEEDS_DIR)/*.toml
	$(FEED_POINTS)
	cmp $(FEEDS_DIR)/rotation_tile.feeds.toml signoff/rotation_tile.feeds.toml
	cmp $(FEEDS_DIR)/sunflower_pca.feeds.toml signoff/sunflower_pca.feeds.toml

update-feed-points: $(TILE)/stamps/final $(TOP)/stamps/final
	@mkdir -p $(FEEDS_DIR)
	@rm -f $(FEEDS_DIR)/*.toml
	$(FEED_POINTS)
	cp $(FEEDS_DIR)/rotation_tile.feeds.toml $(FEEDS_DIR)/sunflower_pca.feeds.toml signoff/

# Whole sign-off of every level from the sources, the tile first, then the top,
# and the own checks; every step runs and the count of failures ends it
# RELEASE=1 runs both levels with the release bars, under which nothing may
# stand open.
SIGNOFF_ARGS := -j 4 $(if $(filter 1,$(RELEASE)),--release)

signoff-tile: tile-gds tile-views
	signoff run signoff/rotation_tile.toml $(SIGNOFF_ARGS)

signoff-top: top-gds synth-top
	signoff run signoff/sunflower_pca.toml $(SIGNOFF_ARGS)

# Layout checks outside sign-off: the stricter antenna deck (judged) and the
# density rules (reported) on both levels; FULL=1 adds the whole deck on the
# top's GDS as one layout
layout-checks: tile-gds top-gds
	FULL=$(FULL) scripts/layout_extra_checks.sh build/layout-checks $(TILE)/final.gds $(TOP)/final.gds

# Both levels are built from the sources and signed off, the tile first,
# then the own checks run on the built design.
SIGNOFF_STEPS := tile-gds tile-views top-gds top-views feed-points signoff-tile signoff-top check-gating check-xreset \
  check-scan-tile check-scan-top check-scan-window-reject check-power check-flat-timing

signoff:
	scripts/ci_steps build/signoff-logs $(SIGNOFF_STEPS)

# Continuous integration; .ci/run calls this, the README's test command
# Three lanes run side by side: the function of the top and of the tile, and
# the own checks with the flow through placement at both levels.
CI_FLOW_STEPS := schedule-check model-check unit-test ci-flow tile-equivalence-reject tile-early tile-check top-spares \
  top-early top-check

ci:
	scripts/ci_lanes build/ci/logs function-top function-tile "$(CI_FLOW_STEPS)"

# Top layout
include flow/top/top.mk

# Own checks: clock-gate share, four-state reset, scan shift, power figures
include scripts/checks.mk
include flow/eco.mk

include scripts/handoff.mk
include flow/fold.mk

# Floorplan and scan targets of the placed tile
tile-check: $(TILE)/stamps/05_spares
	CHECK_LEVEL=tile CHECK_DEF=$(TILE)/05_spares.def CHECK_START_DEF=$(TILE)/04_stitch.def \
	  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS= \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/logs/check_floorplan.log

clean-tile:
	rm -rf $(TILE)

FORCE:
