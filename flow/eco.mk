# Metal-only changes of the released levels on their spare cells

# Base layouts and patches
# A base folder holds a released level's final.odb, final.def, final.gds and
# handoff/ views. ECO_MANIFEST is the release's committed manifest, which
# must give the digest of each base's GDS.
ECO_TILE_BASE ?= $(TILE)
ECO_TOP_BASE ?= $(TOP)
ECO_MANIFEST ?= runs/release_1_4_manifest.txt
ECO_TILE_PATCH ?= eco/rotation_tile_qualify.patch
ECO_TOP_PATCH ?= eco/sunflower_pca_qualify.patch

# Build folders
ECO_DIR ?= build/eco
ECO_TILE ?= $(ECO_DIR)/tile
ECO_TOP ?= $(ECO_DIR)/top
ECO_CHECKS ?= $(ECO_DIR)/checks

# The release's own build, when it is the base, is made first, so that a
# change builds from a clean checkout; the digest check then shows that the
# rebuilt layout is the released one.
ECO_TILE_BASE_TARGETS := $(if $(filter $(TILE),$(ECO_TILE_BASE)),tile-gds tile-views)
ECO_TOP_BASE_TARGETS := $(if $(filter $(TOP),$(ECO_TOP_BASE)),top-gds top-views)

# The tile that the top's change is built, streamed and timed with: the
# changed tile by default, or the released tile (ECO_TOP_TILE=$(TILE)) for a
# change of the top alone
ECO_TOP_TILE ?= $(ECO_TILE)
ECO_TOP_TILE_STAMPS := $(if $(filter $(ECO_TILE),$(ECO_TOP_TILE)),$(ECO_TILE)/stamps/views)

ECO_SCRIPTS := flow/common/metal_eco.tcl flow/common/kit.tcl flow/common/constraints.tcl flow/common/corner_wires.tcl \
  flow/common/stages.tcl

.PHONY: eco-base-digests tile-metal-eco top-metal-eco top-metal-eco-picture metal-eco-reject eco-check-gating eco-check-scan-tile eco-check-scan-top \
  eco-check-flat-timing eco-checks eco-signoff-tile eco-signoff-top

# Both released layouts, as rebuilt from the sources, against the
# release's manifest
ECO_BASE_GDS := $(TILE)/final.gds=rotation_tile/rotation_tile.gds $(TOP)/final.gds=sunflower_pca/sunflower_pca.gds

eco-base-digests: tile-gds top-gds
	@failed=0; \
	for pair in $(ECO_BASE_GDS); do \
	  file=$${pair%%=*}; entry=$${pair#*=}; \
	  listed=$$(awk -v entry=$$entry '$$3 == entry {print $$1}' $(ECO_MANIFEST)); \
	  actual=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ -n "$$listed" ] && [ "$$actual" = "$$listed" ]; then echo "PASS $$file is $$entry of $(ECO_MANIFEST)"; \
	  else echo "FAIL $$file ($$actual) is not $$entry of $(ECO_MANIFEST) ($${listed:-not listed})"; failed=1; fi; \
	done; \
	test $$failed = 0

# $(call metal_eco,FOLDER,BASE,PATCH,SDC,INPUTS,ENVIRONMENT)
metal_eco = scripts/stamp $(1)/stamps/metal_eco $(1)/logs/metal_eco.log $(ECO_SCRIPTS) $(2)/final.odb $(2)/final.gds \
  $(3) $(ECO_MANIFEST) $(4) $(5) -- $(1)/final.odb $(1)/final.def $(1)/final.v -- \
  env BUILD_DIR=$(1) ECO_BASE=$(2) ECO_PATCH=$(3) ECO_MANIFEST=$(ECO_MANIFEST) SDC=$(4) SCAN_PINS_FREE=1 SCAN_ENABLE_AT_SHIFT=1 \
  KIT_DIR=$(KIT_DIR) $(6) $(PNR_CMD) flow/common/metal_eco.tcl

# $(call eco_wiring,FOLDER,BASE)
eco_wiring = scripts/stamp $(1)/stamps/wiring $(1)/logs/wiring.log flow/eco/wiring_diff.py $(2)/final.def $(1)/final.def \
  $(1)/reports/metal_eco_nets.txt -- $(1)/reports/metal_eco_wiring.rpt -- \
  $(PYTHON) flow/eco/wiring_diff.py $(2)/final.def $(1)/final.def $(TECH_LEF) $(1)/reports/metal_eco_nets.txt \
  $(1)/reports/metal_eco_wiring.rpt

# A manifest line of the changed GDS, as the hand-off writes it, for a later
# change on top of this one
# $(call eco_manifest,FOLDER,ENTRY)
eco_manifest = printf '%s %s %s\n' $$(sha256sum $(1)/final.gds | cut -d' ' -f1) $$(stat -c %s $(1)/final.gds) $(2) \
  > $(1)/manifest.txt

# Reference netlist of the equivalence check
# The released netlist with its spare cells renamed. Sign-off pairs the
# registers of both netlists by name, and would otherwise hold a taken spare
# flop, and the idle flops on its clock gate, to the release's idle spares;
# renamed, the taken flop is matched with the bit that it replaces.
# $(call eco_reference,NETLIST)
eco_reference = mkdir -p $(dir $@) && sed 's/spare_c\([0-9]\)/released_spare_c\1/g' $(1) > $@

# Tile
ECO_TILE_ENV := ECO_MANIFEST_ENTRY=rotation_tile/rotation_tile.gds ROUTING_TOP_LAYER=Metal4 \
  LIBS_SLOW="$(CELL_LIB_SLOW)" LIBS_FAST="$(CELL_LIB_FAST)"

tile-metal-eco: $(ECO_TILE)/stamps/views $(ECO_TILE)/reference.v

$(ECO_TILE)/stamps/metal_eco: $(ECO_TILE_BASE_TARGETS) FORCE
	@$(call metal_eco,$(ECO_TILE),$(ECO_TILE_BASE),$(ECO_TILE_PATCH),$(TILE_SDC),,$(ECO_TILE_ENV))

$(ECO_TILE)/stamps/wiring: $(ECO_TILE)/stamps/metal_eco FORCE
	@$(call eco_wiring,$(ECO_TILE),$(ECO_TILE_BASE))

$(ECO_TILE)/stamps/gds: $(ECO_TILE)/stamps/wiring FORCE
	@scripts/stamp $@ $(ECO_TILE)/logs/gds.log flow/common/gds.py $(ECO_TILE)/final.def -- $(ECO_TILE)/final.gds -- \
	  env CELL_GDS=$(CELL_GDS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LAYER_MAP=$(LAYER_MAP) \
	  $(GDS_PYTHON) flow/common/gds.py $(ECO_TILE)/final.def $(ECO_TILE)/final.gds
	@$(call eco_manifest,$(ECO_TILE),rotation_tile/rotation_tile.gds)

$(ECO_TILE)/reference.v: $(ECO_TILE_BASE_TARGETS) FORCE
	@$(call eco_reference,$(ECO_TILE_BASE)/handoff/rotation_tile.v)

$(ECO_TILE)/views.sdc: $(TILE_SDC) FORCE
	@mkdir -p $(ECO_TILE)
	@grep -v '^set_driving_cell' $(TILE_SDC) > $@

$(ECO_TILE)/stamps/handoff_%: $(ECO_TILE)/stamps/gds $(ECO_TILE)/views.sdc FORCE
	@scripts/stamp $@ $(ECO_TILE)/logs/handoff_$*.log flow/tile/views.tcl flow/common/constraints.tcl \
	  flow/common/corner_wires.tcl scripts/lef_antenna.tcl $(ECO_TILE)/final.odb $(ECO_TILE)/views.sdc -- \
	  $(ECO_TILE)/handoff/rotation_tile_$*.lib -- \
	  env BUILD_DIR=$(ECO_TILE) VIEW_DIR=$(ECO_TILE)/handoff CORNER=$* LIBS="$(VIEW_LIBS_$*)" KIT_DIR=$(KIT_DIR) \
	  ANTENNA_LEFS="$(CELL_LEF)" SCAN_PINS_FREE=1 SDC=$(ECO_TILE)/views.sdc $(PNR_CMD) flow/tile/views.tcl

$(ECO_TILE)/stamps/views: $(addprefix $(ECO_TILE)/stamps/handoff_,slow typical fast)
	@touch $@
	@cat $(ECO_TILE)/reports/metal_eco.rpt
	@sed -n '1,/^$$/p' $(ECO_TILE)/reports/metal_eco_wiring.rpt

# Top
ECO_TOP_TILE_LEF = $(ECO_TOP_TILE)/handoff/rotation_tile.lef
ECO_TOP_ENV = ECO_MANIFEST_ENTRY=sunflower_pca/sunflower_pca.gds ROUTING_TOP_LAYER=Metal5 CORNER_WIRES=1 \
  LIBS_SLOW="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(ECO_TOP_TILE)/handoff/rotation_tile_slow.lib" \
  LIBS_FAST="$(CELL_LIB_FAST) $(SRAM_LIBS_FAST) $(ECO_TOP_TILE)/handoff/rotation_tile_fast.lib"
ECO_TOP_LAYOUTS = $(CELL_GDS) $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(ECO_TOP_TILE)/final.gds
ECO_TOP_VIEW_LIBS_slow = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(ECO_TOP_TILE)/handoff/rotation_tile_slow.lib
ECO_TOP_VIEW_LIBS_typical = $(CELL_LIB_TYPICAL) $(SRAM_LIBS_TYPICAL) $(ECO_TOP_TILE)/handoff/rotation_tile_typical.lib
ECO_TOP_VIEW_LIBS_fast = $(CELL_LIB_FAST) $(SRAM_LIBS_FAST) $(ECO_TOP_TILE)/handoff/rotation_tile_fast.lib
ECO_TOP_ANTENNA_LEFS = $(CELL_LEF) $(SRAM_LEFS) $(ECO_TOP_TILE_LEF)

top-metal-eco: $(ECO_TOP)/stamps/views $(ECO_TOP)/reference.v

$(ECO_TOP)/stamps/metal_eco: $(ECO_TOP_BASE_TARGETS) $(ECO_TOP_TILE_STAMPS) FORCE
	@$(call metal_eco,$(ECO_TOP),$(ECO_TOP_BASE),$(ECO_TOP_PATCH),$(TOP_SDC),$(ECO_TOP_TILE)/handoff/rotation_tile_slow.lib \
	  $(ECO_TOP_TILE)/handoff/rotation_tile_fast.lib,$(ECO_TOP_ENV))

$(ECO_TOP)/stamps/wiring: $(ECO_TOP)/stamps/metal_eco FORCE
	@$(call eco_wiring,$(ECO_TOP),$(ECO_TOP_BASE))

$(ECO_TOP)/stamps/gds: $(ECO_TOP)/stamps/wiring FORCE
	@scripts/stamp $@ $(ECO_TOP)/logs/gds.log flow/common/gds.py $(ECO_TOP)/final.def $(ECO_TOP_LAYOUTS) -- $(ECO_TOP)/final.gds -- \
	  env CELL_GDS="$(ECO_TOP_LAYOUTS)" TECH_LEF=$(TECH_LEF) \
	  CELL_LEF="$(CELL_LEF) $(SRAM_LEFS) $(abspath $(ECO_TOP_TILE_LEF))" LAYER_MAP=$(LAYER_MAP) \
	  $(GDS_PYTHON) flow/common/gds.py $(ECO_TOP)/final.def $(ECO_TOP)/final.gds
	@$(call eco_manifest,$(ECO_TOP),sunflower_pca/sunflower_pca.gds)

$(ECO_TOP)/reference.v: $(ECO_TOP_BASE_TARGETS) FORCE
	@$(call eco_reference,$(ECO_TOP_BASE)/handoff/sunflower_pca.v)

$(ECO_TOP)/handoff/views.sdc: $(TOP_SDC) FORCE
	@mkdir -p $(ECO_TOP)/handoff
	@grep -v '^set_driving_cell' $(TOP_SDC) > $@

$(ECO_TOP)/stamps/views_%: $(ECO_TOP)/stamps/gds $(ECO_TOP)/handoff/views.sdc FORCE
	@scripts/stamp $@ $(ECO_TOP)/logs/views_$*.log flow/top/views.tcl flow/common/constraints.tcl flow/common/corner_wires.tcl \
	  scripts/lef_antenna.tcl $(ECO_TOP)/final.odb $(ECO_TOP)/handoff/views.sdc $(ECO_TOP_VIEW_LIBS_$*) $(ECO_TOP_ANTENNA_LEFS) -- \
	  $(ECO_TOP)/handoff/sunflower_pca_$*.lib $(ECO_TOP)/handoff/sunflower_pca_$*.spef \
	  $(if $(filter slow,$*),$(addprefix $(ECO_TOP)/handoff/sunflower_pca,.lef .v .sdc)) -- \
	  env VIEW_STEP=write BUILD_DIR=$(ECO_TOP) VIEW_DIR=$(ECO_TOP)/handoff CORNER=$* LIBS="$(ECO_TOP_VIEW_LIBS_$*)" \
	  ANTENNA_LEFS="$(ECO_TOP_ANTENNA_LEFS)" KIT_DIR=$(KIT_DIR) SCAN_PINS_FREE=1 SDC=$(ECO_TOP)/handoff/views.sdc \
	  $(PNR_CMD) flow/top/views.tcl

# Constraints of each mode with the port budgets resolved, for the hand-off
$(ECO_TOP)/stamps/sdc_%: $(ECO_TOP)/stamps/views_slow FORCE
	@scripts/stamp $@ $(ECO_TOP)/logs/sdc_$*.log scripts/handoff_sdc.tcl flow/common/constraints.tcl $(ECO_TOP)/final.odb \
	  constraints/sunflower_pca_$*.sdc $(ECO_TOP)/handoff/sunflower_pca_slow.spef $(ECO_TOP_VIEW_LIBS_slow) -- \
	  $(ECO_TOP)/handoff/sunflower_pca_$*.sdc -- \
	  env BUILD_DIR=$(ECO_TOP) LIBS="$(ECO_TOP_VIEW_LIBS_slow)" KIT_DIR=$(KIT_DIR) \
	  SPEF=$(ECO_TOP)/handoff/sunflower_pca_slow.spef SDC=constraints/sunflower_pca_$*.sdc \
	  OUTPUT=$(ECO_TOP)/handoff/sunflower_pca_$*.sdc $(PNR_CMD) scripts/handoff_sdc.tcl

$(ECO_TOP)/stamps/views: $(addprefix $(ECO_TOP)/stamps/views_,slow typical fast)
	@scripts/stamp $@ $(ECO_TOP)/logs/views_check.log flow/top/views.tcl \
	  $(addprefix $(ECO_TOP)/handoff/sunflower_pca,.lef .v .sdc _slow.lib _typical.lib _fast.lib) -- -- \
	  env VIEW_STEP=check VIEW_DIR=$(ECO_TOP)/handoff LEFS="$(TECH_LEF) $(CELL_LEF)" $(PNR_CMD) flow/top/views.tcl
	@cat $(ECO_TOP)/reports/metal_eco.rpt
	@sed -n '1,/^$$/p' $(ECO_TOP)/reports/metal_eco_wiring.rpt

# Picture of the top's change: its rewired nets over the area that they span
# The highlight needs the GUI's session, run without a display, whose exit
# status says nothing, so the image must exist.
top-metal-eco-picture: doc/images/sunflower_pca_metal_eco.png

doc/images/sunflower_pca_metal_eco.png: $(ECO_TOP)/stamps/wiring flow/eco/picture.tcl
	mkdir -p $(dir $@)
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_TOP)/final.def TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(SRAM_LEFS) $(ECO_TOP_TILE_LEF)" NETS=$(ECO_TOP)/reports/metal_eco_nets.txt IMAGE=$@ \
	  openroad -gui -threads 2 -no_splash flow/eco/picture.tcl > $(ECO_TOP)/logs/picture.log 2>&1
	@test -s $@ || { tail -n 3 $(ECO_TOP)/logs/picture.log; false; }

# Sign-off of the changed levels, the tile first
# The top's run finds the tile's beside its own folder, on the same GDS.
eco-signoff-tile: tile-metal-eco
	signoff run signoff/rotation_tile_eco.toml $(SIGNOFF_ARGS) -D base=$(ECO_TILE_BASE) -D change=$(ECO_TILE) \
	  --out $(ECO_DIR)/signoff-rotation_tile

# ECO_TOP_CONFIG is the configuration of the top's change.
ECO_TOP_CONFIG ?= signoff/sunflower_pca_eco.toml

eco-signoff-top: top-metal-eco
	signoff run $(ECO_TOP_CONFIG) $(SIGNOFF_ARGS) -D base=$(ECO_TOP_BASE) -D change=$(ECO_TOP) \
	  -D tile=$(ECO_TOP_TILE) --out $(ECO_DIR)/signoff-sunflower_pca

# Rejected patches
# Each bad patch is applied to the changed tile, whose spares are partly
# taken, and must stop the stage with the message on its first line
# ('# rejected: MESSAGE'); the stage's own manifest line stands in for the
# release's.
ECO_REJECT_PATCHES ?= $(wildcard eco/rotation_tile_reject_*.patch)

metal-eco-reject: $(ECO_TILE)/stamps/gds
	@test -n "$(ECO_REJECT_PATCHES)"
	@failed=0; \
	for patch in $(ECO_REJECT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(ECO_DIR)/reject/$$name; \
	  expected=$$(sed -n '1s/^# rejected: //p' $$patch); \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  if [ -z "$$expected" ]; then \
	    echo "FAIL $$patch: no '# rejected: MESSAGE' line"; failed=1; continue; \
	  fi; \
	  if env BUILD_DIR=$$folder ECO_BASE=$(ECO_TILE) ECO_PATCH=$$patch ECO_MANIFEST=$(ECO_TILE)/manifest.txt \
	      SDC=$(TILE_SDC) SCAN_PINS_FREE=1 SCAN_ENABLE_AT_SHIFT=1 KIT_DIR=$(KIT_DIR) $(ECO_TILE_ENV) \
	      $(PNR_CMD) flow/common/metal_eco.tcl > $$folder/stage.log 2>&1; then \
	    echo "FAIL $$patch: the stage took it"; failed=1; \
	  elif grep -q -F "patch rejected: $$patch:" $$folder/stage.log && grep -q -F -- "$$expected" $$folder/stage.log; then \
	    echo "PASS $$patch: $$(grep -m 1 -F 'patch rejected:' $$folder/stage.log)"; \
	  else \
	    echo "FAIL $$patch: not rejected with '$$expected'"; tail -n 3 $$folder/stage.log; failed=1; \
	  fi; \
	done; \
	test $$failed = 0

# Own checks on the changed levels
# The same scripts as the release's checks, on the changed netlists, views
# and parasitics, into a folder of their own.
eco-checks: eco-check-gating eco-check-scan-tile eco-check-scan-top eco-check-flat-timing

eco-check-gating: $(ECO_TOP)/stamps/views
	@mkdir -p $(ECO_CHECKS)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
	  LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" \
	  TILE_NETLIST=$(ECO_TOP_TILE)/handoff/rotation_tile.v TOP_NETLIST=$(ECO_TOP)/handoff/sunflower_pca.v \
	  openroad -no_splash -threads 1 -exit scripts/check_gating.tcl 2>&1 | tee $(ECO_CHECKS)/gating.log

$(ECO_CHECKS)/scan_tile/chains.args: $(ECO_TOP_TILE)/handoff/rotation_tile.v scripts/scan_chains.tcl
	@mkdir -p $(dir $@)
	MACRO_LEFS= NETLIST=$< DESIGN=rotation_tile CHAINS=4 TILE_CHAINS= OUTPUT=$@ \
	  $(SCAN_CHAIN_LENGTHS) > $(dir $@)chains.log 2>&1 || { rm -f $@; tail -n 5 $(dir $@)chains.log; false; }
	grep '^chain' $(dir $@)chains.log

$(ECO_CHECKS)/scan_top/chains.args: $(ECO_TOP)/handoff/sunflower_pca.v $(ECO_CHECKS)/scan_tile/chains.args scripts/scan_chains.tcl
	@mkdir -p $(dir $@)
	MACRO_LEFS="$(SRAM_LEFS) $(ECO_TOP_TILE_LEF)" NETLIST=$< DESIGN=sunflower_pca \
	  CHAINS=20 TILE_CHAINS=$(ECO_CHECKS)/scan_tile/chains.args OUTPUT=$@ \
	  $(SCAN_CHAIN_LENGTHS) > $(dir $@)chains.log 2>&1 || { rm -f $@; tail -n 5 $(dir $@)chains.log; false; }
	grep '^chain' $(dir $@)chains.log

eco-check-scan-tile: $(ECO_CHECKS)/scan_tile/chains.args
	timeout 900 $(call sim_run,scan_shift_tile_tb,tests/scan_shift_tile_tb.sv tests/scan_shift_check.sv \
	  $(ECO_TOP_TILE)/handoff/rotation_tile.v $(SIM_CELL_MODELS) $$(cat $<),$(ECO_CHECKS)/scan_tile/shift.log) \
	  || { tail -n 20 $(ECO_CHECKS)/scan_tile/shift.log; false; }
	@grep '^SCAN PASS' $(ECO_CHECKS)/scan_tile/shift.log

eco-check-scan-top: $(ECO_CHECKS)/scan_top/chains.args
	timeout 1800 $(call sim_run,scan_shift_top_tb,tests/scan_shift_top_tb.sv tests/scan_shift_check.sv \
	  $(ECO_TOP)/handoff/sunflower_pca.v $(ECO_TOP_TILE)/handoff/rotation_tile.v $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) \
	  $$(cat $<),$(ECO_CHECKS)/scan_top/shift.log) \
	  || { tail -n 20 $(ECO_CHECKS)/scan_top/shift.log; false; }
	@grep '^SCAN PASS' $(ECO_CHECKS)/scan_top/shift.log

# Flat timing reads the changed views through variables that only its
# sessions use. The target's variables reach its prerequisites too, and the
# handoff folders' names would also move the release's view rules.
eco-check-flat-timing: FLAT_TILE_VIEWS = $(ECO_TOP_TILE)/handoff
eco-check-flat-timing: FLAT_TOP_VIEWS = $(ECO_TOP)/handoff
eco-check-flat-timing: FLAT_DIR = $(ECO_CHECKS)/flat_timing
eco-check-flat-timing: $(ECO_TOP)/stamps/views
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.txt
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach scope,tile top flat, \
	  $(call flat_session,$(mode),$(corner),$(scope))))) \
	grep -h '^\(tile\|top\|flat\) \|^FAIL' $(FLAT_DIR)/*.log || true; \
	SCOPE=summary tclsh scripts/flat_timing.tcl $(FLAT_DIR) | tee $(FLAT_DIR)/summary.log; \
	test $$failed = 0
	@grep -q '^FLAT TIMING PASS' $(FLAT_DIR)/summary.log
