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
TOP := build/top
TILE_VIEWS := $(TILE)/views
TILE_NETLIST := $(TILE)/synth/synth.v
TOP_NETLIST := $(TOP)/synth/synth.v

# Constraints
TILE_SDC ?= constraints/rotation_tile_func.sdc
TOP_SDC ?= constraints/sunflower_pca_func.sdc
COMMON_SCRIPTS := $(wildcard flow/common/*.tcl)

# A layout stage, run once its inputs change
# $(call stage,FOLDER,NAME,SCRIPT,INPUTS,ENVIRONMENT)
stage = scripts/stamp $(1)/stamps/$(2) $(1)/logs/$(2).log $(3) $(COMMON_SCRIPTS) $(4) \
  -- $(1)/$(2).odb -- env $(5) $(PNR_CMD) $(3)

.PHONY: all synth-tile synth-top tile-floorplan tile-place tile-groute tile-abstract \
  tile-picture tile-equivalence tile-early top-floorplan top-place top-groute ci-flow clean-tile FORCE

all: tile-groute

ci-flow: tile-place tile-equivalence

# Tile synthesis
synth-tile: $(TILE)/stamps/synth

$(TILE)/stamps/synth: FORCE
	@scripts/stamp $@ $(TILE)/logs/synth.log $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) -- $(TILE_NETLIST) -- \
	  env SYNTH_TOP=rotation_tile SYNTH_DIR=$(TILE)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_LIBS="$(CELL_LIB_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES= SYNTH_RTL="$(TILE_RTL)" \
	  SYNTH_SDC=$(TILE_SDC) SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) SCAN_PINS_FREE=1 \
	  $(SYNTH_CMD) $(SYNTH_SCRIPT)

# Tile layout
TILE_ENV := BUILD_DIR=$(TILE) NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) SCAN_PINS_FREE=1 \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS= KIT_DIR=$(KIT_DIR) \
  LIBS_SLOW="$(CELL_LIB_SLOW)" LIBS_FAST="$(CELL_LIB_FAST)"

tile-floorplan: $(TILE)/stamps/01_floorplan
tile-place: $(TILE)/stamps/05_place
tile-groute: $(TILE)/stamps/06_groute

$(TILE)/stamps/01_floorplan: $(TILE)/stamps/synth FORCE
	@$(call stage,$(TILE),01_floorplan,flow/tile/floorplan.tcl,$(TILE_NETLIST) $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/02_scan: $(TILE)/stamps/01_floorplan FORCE
	@$(call stage,$(TILE),02_scan,flow/tile/scan.tcl,$(TILE)/01_floorplan.odb $(TILE_SDC),$(TILE_ENV) SCAN_STEP=swap)

$(TILE)/stamps/03_pdn: $(TILE)/stamps/02_scan FORCE
	@$(call stage,$(TILE),03_pdn,flow/tile/pdn.tcl,$(TILE)/02_scan.odb $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/04_stitch: $(TILE)/stamps/03_pdn FORCE
	@$(call stage,$(TILE),04_stitch,flow/tile/scan.tcl,$(TILE)/03_pdn.odb $(TILE_SDC),$(TILE_ENV) SCAN_STEP=stitch)

$(TILE)/stamps/05_place: $(TILE)/stamps/04_stitch FORCE
	@$(call stage,$(TILE),05_place,flow/tile/place.tcl,$(TILE)/04_stitch.odb $(TILE_SDC),$(TILE_ENV))

$(TILE)/stamps/06_groute: $(TILE)/stamps/05_place FORCE
	@$(call stage,$(TILE),06_groute,flow/tile/groute.tcl,$(TILE)/05_place.odb $(TILE_SDC),$(TILE_ENV))

# Tile views for the top
# Each corner is written in a session of its own, since with several corners
# loaded every view gets the slow corner's clock to output. The constraints
# lose their driving cells, which would otherwise count into every arc.
TILE_VIEW_SOURCE ?= 06_groute
VIEW_LIBS_slow := $(CELL_LIB_SLOW)
VIEW_LIBS_typical := $(CELL_LIB_TYPICAL)
VIEW_LIBS_fast := $(CELL_LIB_FAST)

tile-abstract: $(TILE)/stamps/views_slow $(TILE)/stamps/views_typical $(TILE)/stamps/views_fast

$(TILE_VIEWS)/views.sdc: $(TILE_SDC) FORCE
	@mkdir -p $(TILE_VIEWS)
	@grep -v '^set_driving_cell' $(TILE_SDC) > $@

$(TILE)/stamps/views_%: $(TILE)/stamps/$(TILE_VIEW_SOURCE) $(TILE_VIEWS)/views.sdc FORCE
	@scripts/stamp $@ $(TILE)/logs/views_$*.log flow/tile/abstract.tcl flow/common/constraints.tcl \
	  $(TILE)/$(TILE_VIEW_SOURCE).odb $(TILE_VIEWS)/views.sdc -- $(TILE_VIEWS)/rotation_tile_$*.lib -- \
	  env BUILD_DIR=$(TILE) VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_DIR=$(TILE_VIEWS) CORNER=$* \
	  LIBS="$(VIEW_LIBS_$*)" KIT_DIR=$(KIT_DIR) SCAN_PINS_FREE=1 \
	  SDC=$(TILE_VIEWS)/views.sdc $(PNR_CMD) flow/tile/abstract.tcl

# Tile picture
tile-picture: doc/images/rotation_tile_placed.png

doc/images/rotation_tile_placed.png: $(TILE)/stamps/05_place
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/05_place.def TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  IMAGE=$@ openroad -threads 2 -no_splash -exit flow/common/picture.tcl > $(TILE)/logs/picture.log 2>&1

# Tile equivalence, placed and stitched netlist against the RTL
tile-equivalence: $(TILE)/stamps/equivalence

$(TILE)/stamps/equivalence: $(TILE)/stamps/05_place FORCE
	@scripts/stamp $@ $(TILE)/logs/equivalence.log $(TILE)/05_place.v $(TILE_RTL) $(EQ_JOB_TILE) $(EQ_SCRIPTS) -- -- \
	  $(EQ_CMD) $(TILE)/eq rotation_tile $(EQ_JOB_TILE) $(TILE)/05_place.v $(TILE)/synth/stages \
	  $(CELL_LIB_SLOW) scan_out $(TILE_RTL)

# Tile constraints and taps before routing
tile-early: $(TILE)/stamps/05_place
	signoff run signoff/rotation_tile.toml --early $(TILE)/05_place.def

# Top synthesis, with the tile as a black box from its views
synth-top: $(TOP)/stamps/synth

$(TOP)/stamps/synth: $(TILE)/stamps/views_slow FORCE
	@scripts/stamp $@ $(TOP)/logs/synth.log $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) \
	  $(TILE_VIEWS)/rotation_tile_slow.lib $(TILE_VIEWS)/rotation_tile.lef -- $(TOP_NETLIST) -- \
	  env SYNTH_TOP=sunflower_pca SYNTH_DIR=$(TOP)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TILE_VIEWS)/rotation_tile_slow.lib" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TILE_VIEWS)/rotation_tile.lef" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES=rotation_tile SYNTH_RTL="$(TOP_RTL)" \
	  SYNTH_SDC=$(TOP_SDC) SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) SCAN_PINS_FREE=1 \
	  $(SYNTH_CMD) $(SYNTH_SCRIPT)

# Top layout
TOP_ENV := BUILD_DIR=$(TOP) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SCAN_PINS_FREE=1 \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(SRAM_LEFS)" KIT_DIR=$(KIT_DIR) \
  LIBS_SLOW="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" LIBS_FAST="$(CELL_LIB_FAST) $(SRAM_LIBS_FAST)" \
  TILE_LEF=$(TILE_VIEWS)/rotation_tile.lef TILE_LIB_SLOW=$(TILE_VIEWS)/rotation_tile_slow.lib \
  TILE_LIB_FAST=$(TILE_VIEWS)/rotation_tile_fast.lib
TOP_VIEWS := $(TILE_VIEWS)/rotation_tile.lef $(TILE_VIEWS)/rotation_tile_slow.lib $(TILE_VIEWS)/rotation_tile_fast.lib

top-floorplan: $(TOP)/stamps/01_floorplan
top-place: $(TOP)/stamps/05_place
top-groute: $(TOP)/stamps/06_groute

$(TOP)/stamps/01_floorplan: $(TOP)/stamps/synth tile-abstract FORCE
	@$(call stage,$(TOP),01_floorplan,flow/top/floorplan.tcl,$(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) $(wildcard flow/top/*.tcl),$(TOP_ENV))

$(TOP)/stamps/02_scan: $(TOP)/stamps/01_floorplan FORCE
	@$(call stage,$(TOP),02_scan,flow/top/scan.tcl,$(TOP)/01_floorplan.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV) SCAN_STEP=swap)

$(TOP)/stamps/03_pdn: $(TOP)/stamps/02_scan FORCE
	@$(call stage,$(TOP),03_pdn,flow/top/pdn.tcl,$(TOP)/02_scan.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV))

$(TOP)/stamps/04_stitch: $(TOP)/stamps/03_pdn FORCE
	@$(call stage,$(TOP),04_stitch,flow/top/scan.tcl,$(TOP)/03_pdn.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV) SCAN_STEP=stitch)

$(TOP)/stamps/05_place: $(TOP)/stamps/04_stitch FORCE
	@$(call stage,$(TOP),05_place,flow/top/place.tcl,$(TOP)/04_stitch.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV))

$(TOP)/stamps/06_groute: $(TOP)/stamps/05_place FORCE
	@$(call stage,$(TOP),06_groute,flow/top/groute.tcl,$(TOP)/05_place.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV))

clean-tile:
	rm -rf $(TILE)

FORCE:
