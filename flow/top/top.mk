# Top level layout, included by the Makefile after the tile's rules

# Die width: empty for the floorplan's own, or a width in um for a comparison of outlines
TOP_WIDTH ?=
# 1 lets a comparison of outlines go on past overflow at global route
KEEP_OVERFLOW ?=

TOP_ENV := BUILD_DIR=$(TOP) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SCAN_PINS_FREE=1 SCAN_ENABLE_AT_SHIFT=1 TOP_WIDTH=$(TOP_WIDTH) KEEP_OVERFLOW=$(KEEP_OVERFLOW) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(SRAM_LEFS)" KIT_DIR=$(KIT_DIR) \
  LIBS_SLOW="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TILE_HANDOFF)/rotation_tile_slow.lib" \
  LIBS_FAST="$(CELL_LIB_FAST) $(SRAM_LIBS_FAST) $(TILE_HANDOFF)/rotation_tile_fast.lib" \
  TILE_LEF=$(TILE_HANDOFF)/rotation_tile.lef
TOP_VIEWS := $(TILE_HANDOFF)/rotation_tile.lef $(TILE_HANDOFF)/rotation_tile_slow.lib $(TILE_HANDOFF)/rotation_tile_fast.lib
TOP_FLOORPLAN_SCRIPTS := flow/top/floorplan.tcl flow/top/macros.tcl flow/top/regions.tcl flow/top/pins.tcl

.PHONY: top-floorplan top-place top-spares top-groute top-cts top-global top-route top-final top-eco top-gds top-pictures \
  top-check top-views

top-floorplan: $(TOP)/stamps/01_floorplan
top-place: $(TOP)/stamps/05_place
top-spares: $(TOP)/stamps/05_spares
top-groute: $(TOP)/stamps/06_groute
top-cts: $(TOP)/stamps/07_cts
top-global: $(TOP)/stamps/08_global
top-route: $(TOP)/stamps/09_route
top-final: $(TOP)/stamps/final
top-eco: $(TOP)/stamps/11_eco
top-gds: $(TOP)/stamps/gds

# Stages
$(TOP)/stamps/01_floorplan: $(TOP)/stamps/synth tile-views FORCE
	@$(call stage,$(TOP),01_floorplan,flow/top/floorplan.tcl,flow/common/corner_wires.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOORPLAN_SCRIPTS),$(TOP_ENV))

$(TOP)/stamps/02_scan: $(TOP)/stamps/01_floorplan FORCE
	@$(call stage,$(TOP),02_scan,flow/common/scan_swap.tcl,$(TOP)/01_floorplan.odb,$(TOP_ENV))

$(TOP)/stamps/03_pdn: $(TOP)/stamps/02_scan FORCE
	@$(call stage,$(TOP),03_pdn,flow/top/pdn.tcl,flow/common/corner_wires.tcl $(TOP)/02_scan.odb,$(TOP_ENV))

$(TOP)/stamps/04_stitch: $(TOP)/stamps/03_pdn FORCE
	@$(call stage,$(TOP),04_stitch,flow/top/scan.tcl,flow/common/corner_wires.tcl $(TOP)/03_pdn.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV))

$(TOP)/stamps/05_place: $(TOP)/stamps/04_stitch FORCE
	@$(call stage,$(TOP),05_place,flow/top/place.tcl,flow/common/corner_wires.tcl flow/common/ties.tcl flow/common/trees.tcl $(TOP)/04_stitch.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV))

$(TOP)/stamps/05_spares: $(TOP)/stamps/05_place FORCE
	@$(call stage,$(TOP),05_spares,flow/top/spares.tcl,flow/common/corner_wires.tcl flow/common/spares.tcl flow/common/ties.tcl flow/common/trees.tcl $(TOP)/05_place.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV))

$(TOP)/stamps/06_groute: $(TOP)/stamps/05_spares FORCE
	@$(call stage,$(TOP),06_groute,flow/top/groute.tcl,flow/common/corner_wires.tcl $(TOP)/05_spares.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV))

$(TOP)/stamps/07_cts: $(TOP)/stamps/06_groute FORCE
	@$(call stage,$(TOP),07_cts,flow/top/cts.tcl,flow/common/corner_wires.tcl $(TOP)/06_groute.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV))

$(TOP)/stamps/08_global: $(TOP)/stamps/07_cts FORCE
	@$(call stage,$(TOP),08_global,flow/top/route.tcl,flow/common/corner_wires.tcl $(TOP)/07_cts.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV) ROUTE_STEP=global)

$(TOP)/stamps/09_route: $(TOP)/stamps/08_global FORCE
	@$(call stage,$(TOP),09_route,flow/top/route.tcl,flow/common/corner_wires.tcl $(TOP)/08_global.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV) ROUTE_STEP=detail)

$(TOP)/stamps/10_fill: $(TOP)/stamps/09_route FORCE
	@$(call stage,$(TOP),10_fill,flow/common/fill.tcl,$(TOP)/09_route.odb,$(TOP_ENV))

$(TOP)/stamps/11_eco: $(TOP)/stamps/10_fill FORCE
	@$(call stage,$(TOP),11_eco,flow/common/eco.tcl,flow/common/corner_wires.tcl $(TOP)/10_fill.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_ENV) ROUTING_TOP_LAYER=Metal5 CORNER_WIRES=1 HOLD_MARGIN=0.05)

# Metal-only change of release 1.7's top
# The register port's change of release 1.8 is one gate on reg_clk, which
# the spare cells carry, so the top keeps release 1.7's cells, pins and grid.
# That layout is built again from its commit in a tree of its own, and its
# GDS is held to the release's manifest before the patch is applied.
TOP_BASE_COMMIT := 3a377eb
TOP_BASE_MANIFEST := runs/release_1_7_manifest.txt
TOP_BASE_TREE := build/base/tree
TOP_BASE := $(TOP_BASE_TREE)/build/top
TOP_PATCH := eco/sunflower_pca_open_until_ack.patch
TOP_METAL := $(TOP)/metal

.PHONY: top-base top-metal top-metal-picture

top-base: build/base/stamps/top
top-metal: $(TOP)/stamps/12_metal

# The base tree's make must not see this make's variables.
build/base/stamps/top: FORCE
	@scripts/stamp $@ build/base/logs/top.log -- $(TOP_BASE)/final.odb $(TOP_BASE)/final.def $(TOP_BASE)/final.gds -- \
	  sh -c 'rm -rf $(TOP_BASE_TREE) && mkdir -p $(TOP_BASE_TREE) && \
	    git archive $(TOP_BASE_COMMIT) | tar -x -C $(TOP_BASE_TREE) && \
	    env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL make -C $(TOP_BASE_TREE) top-gds'

TOP_METAL_ENV := BUILD_DIR=$(TOP_METAL) ECO_BASE=$(TOP_BASE) ECO_PATCH=$(TOP_PATCH) ECO_MANIFEST=$(TOP_BASE_MANIFEST) \
  ECO_MANIFEST_ENTRY=sunflower_pca/sunflower_pca.gds SDC=$(TOP_SDC) SCAN_PINS_FREE=1 SCAN_ENABLE_AT_SHIFT=1 \
  KIT_DIR=$(KIT_DIR) ROUTING_TOP_LAYER=Metal5 CORNER_WIRES=1 \
  LIBS_SLOW="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TILE_HANDOFF)/rotation_tile_slow.lib" \
  LIBS_FAST="$(CELL_LIB_FAST) $(SRAM_LIBS_FAST) $(TILE_HANDOFF)/rotation_tile_fast.lib"
TOP_METAL_SCRIPTS := flow/common/metal_eco.tcl flow/common/kit.tcl flow/common/constraints.tcl \
  flow/common/corner_wires.tcl flow/common/stages.tcl

$(TOP)/stamps/12_metal: build/base/stamps/top $(TILE)/stamps/handoff_slow $(TILE)/stamps/handoff_fast FORCE
	@scripts/stamp $@ $(TOP)/logs/12_metal.log $(TOP_METAL_SCRIPTS) $(TOP_BASE)/final.odb $(TOP_BASE)/final.gds \
	  $(TOP_PATCH) $(TOP_BASE_MANIFEST) $(TOP_SDC) $(TOP_VIEWS) -- $(TOP)/12_metal.odb $(TOP)/12_metal.def -- \
	  sh -c 'env $(TOP_METAL_ENV) $(PNR_CMD) flow/common/metal_eco.tcl && \
	    cp $(TOP_METAL)/final.odb $(TOP)/12_metal.odb && cp $(TOP_METAL)/final.def $(TOP)/12_metal.def'
	@scripts/stamp $(TOP)/stamps/12_metal_wiring $(TOP)/logs/12_metal_wiring.log flow/eco/wiring_diff.py \
	  $(TOP_BASE)/final.def $(TOP)/12_metal.def $(TOP_METAL)/reports/metal_eco_nets.txt -- \
	  $(TOP_METAL)/reports/metal_eco_wiring.rpt -- \
	  $(PYTHON) flow/eco/wiring_diff.py $(TOP_BASE)/final.def $(TOP)/12_metal.def $(TECH_LEF) \
	  $(TOP_METAL)/reports/metal_eco_nets.txt $(TOP_METAL)/reports/metal_eco_wiring.rpt
	@cat $(TOP_METAL)/reports/metal_eco.rpt
	@sed -n '1,/^$$/p' $(TOP_METAL)/reports/metal_eco_wiring.rpt

# Picture of the metal change, its rewired nets highlighted
# The highlight needs the GUI's session, run without a display, whose exit
# status says nothing, so the image must exist.
top-metal-picture: doc/images/sunflower_pca_metal_change.png

doc/images/sunflower_pca_metal_change.png: $(TOP)/stamps/12_metal flow/eco/picture.tcl
	mkdir -p $(dir $@)
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/12_metal.def TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEFS) $(TILE_HANDOFF)/rotation_tile.lef" NETS=$(TOP_METAL)/reports/metal_eco_nets.txt IMAGE=$@ \
	  openroad -gui -threads 2 -no_splash flow/eco/picture.tcl > $(TOP)/logs/metal_picture.log 2>&1
	@test -s $@ || { tail -n 3 $(TOP)/logs/metal_picture.log; false; }

# Final database
# Release 1.8's top is the metal change of release 1.7's. TOP_FINAL=11_eco
# takes the new run of this tree's own stages instead, whose ECO round
# repairs hold on the routed wires to a 0.05 ns margin (the block buffers'
# write data missed by 7 ps at A_DIN[22] in run release_1_5).
TOP_FINAL ?= 12_metal

$(TOP)/stamps/final: $(TOP)/stamps/$(TOP_FINAL) FORCE
	@scripts/stamp $@ $(TOP)/logs/final.log $(TOP)/$(TOP_FINAL).odb $(TOP)/$(TOP_FINAL).def -- \
	  $(TOP)/final.odb $(TOP)/final.def -- \
	  sh -c 'cp $(TOP)/$(TOP_FINAL).odb $(TOP)/final.odb && cp $(TOP)/$(TOP_FINAL).def $(TOP)/final.def'

# Top GDS, streamed from the final DEF over the kit's cells, the SRAMs and
# the routed tile
TOP_LAYOUTS := $(CELL_GDS) $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(TILE)/final.gds

$(TOP)/stamps/gds: $(TOP)/stamps/final $(TILE)/stamps/gds FORCE
	@scripts/stamp $@ $(TOP)/logs/gds.log flow/common/gds.py $(TOP)/final.def $(TOP_LAYOUTS) -- $(TOP)/final.gds -- \
	  env CELL_GDS="$(TOP_LAYOUTS)" TECH_LEF=$(TECH_LEF) \
	  CELL_LEF="$(CELL_LEF) $(SRAM_LEFS) $(abspath $(TILE_HANDOFF)/rotation_tile.lef)" LAYER_MAP=$(LAYER_MAP) \
	  $(GDS_PYTHON) flow/common/gds.py $(TOP)/final.def $(TOP)/final.gds

# Top views for chip integration
# Each corner is written in a session of its own, from the constraints
# without driving cells, with the tile's and memories' models of that corner.
TOP_HANDOFF := $(TOP)/handoff
SRAM_LIBS_TYPICAL := $(SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
TOP_VIEW_LIBS_slow := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TILE_HANDOFF)/rotation_tile_slow.lib
TOP_VIEW_LIBS_typical := $(CELL_LIB_TYPICAL) $(SRAM_LIBS_TYPICAL) $(TILE_HANDOFF)/rotation_tile_typical.lib
TOP_VIEW_LIBS_fast := $(CELL_LIB_FAST) $(SRAM_LIBS_FAST) $(TILE_HANDOFF)/rotation_tile_fast.lib
TOP_VIEW_ONCE := $(addprefix $(TOP_HANDOFF)/sunflower_pca,.lef .v .sdc)
TOP_VIEW_CORNERS := slow typical fast

top-views: $(TOP)/stamps/views_check

$(TOP_HANDOFF)/views.sdc: $(TOP_SDC) FORCE
	@mkdir -p $(TOP_HANDOFF)
	@grep -v '^set_driving_cell' $(TOP_SDC) > $@

# The abstract's antenna figures add up the gate and diffusion areas of these LEFs.
TOP_ANTENNA_LEFS = $(CELL_LEF) $(SRAM_LEFS) $(TILE_HANDOFF)/rotation_tile.lef

$(TOP)/stamps/views_%: $(TOP)/stamps/final $(TILE)/stamps/handoff_% $(TOP_HANDOFF)/views.sdc FORCE
	@scripts/stamp $@ $(TOP)/logs/views_$*.log flow/top/views.tcl flow/common/constraints.tcl flow/common/corner_wires.tcl flow/common/annotation.tcl scripts/lef_antenna.tcl \
	  $(TOP)/final.odb $(TOP_HANDOFF)/views.sdc $(TOP_VIEW_LIBS_$*) $(TOP_ANTENNA_LEFS) -- \
	  $(TOP_HANDOFF)/sunflower_pca_$*.lib $(TOP_HANDOFF)/sunflower_pca_$*.spef $(if $(filter slow,$*),$(TOP_VIEW_ONCE)) -- \
	  env VIEW_STEP=write BUILD_DIR=$(TOP) VIEW_DIR=$(TOP_HANDOFF) CORNER=$* LIBS="$(TOP_VIEW_LIBS_$*)" \
	  ANTENNA_LEFS="$(TOP_ANTENNA_LEFS)" \
	  KIT_DIR=$(KIT_DIR) SCAN_PINS_FREE=1 SDC=$(TOP_HANDOFF)/views.sdc $(PNR_CMD) flow/top/views.tcl

# The check reads every view back, so it follows all three corners.
$(TOP)/stamps/views_check: $(TOP_VIEW_CORNERS:%=$(TOP)/stamps/views_%) FORCE
	@scripts/stamp $@ $(TOP)/logs/views_check.log flow/top/views.tcl $(TOP_VIEW_ONCE) \
	  $(TOP_VIEW_CORNERS:%=$(TOP_HANDOFF)/sunflower_pca_%.lib) -- -- \
	  env VIEW_STEP=check VIEW_DIR=$(TOP_HANDOFF) LEFS="$(TECH_LEF) $(CELL_LEF)" $(PNR_CMD) flow/top/views.tcl

# Pictures of the placed and routed top and of its congestion
top-pictures: doc/images/sunflower_pca_routed.png

doc/images/sunflower_pca_routed.png: $(TOP)/stamps/final
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final.def TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEFS) $(TILE_HANDOFF)/rotation_tile.lef" IMAGE=$@ WIDTH=480 \
	  openroad -threads 2 -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1

top-pictures: $(TOP)/stamps/05_spares
	mkdir -p doc/images $(TOP)/reports
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/05_spares.def TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEFS)" TILE_LEF=$(TILE_HANDOFF)/rotation_tile.lef \
	  PLACED_IMAGE=doc/images/sunflower_pca_placed.png \
	  CONGESTION_IMAGE=doc/images/sunflower_pca_congestion.png \
	  CONGESTION_TABLE=$(TOP)/reports/congestion.csv \
	  openroad -no_splash -threads $(PNR_THREADS) -exit flow/top/pictures.tcl > $(TOP)/logs/pictures.log 2>&1

# Floorplan and scan targets of the placed top
top-check: $(TOP)/stamps/05_spares
	CHECK_LEVEL=top CHECK_DEF=$(TOP)/05_spares.def TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEFS)" TILE_LEF=$(TILE_HANDOFF)/rotation_tile.lef \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log
