# Hand-off to chip integration, committed views and the exit criteria

HANDOFF_DIR ?= build/handoff
HANDOFF_CHECKS := $(HANDOFF_DIR)-checks

# The top that is handed off, its views, the targets that make them and the
# power figures that go with them
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_VIEWS ?= $(TOP_HANDOFF)
HANDOFF_TOP_TARGETS ?= top-gds top-views
HANDOFF_POWER_DIR ?= $(POWER_DIR)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

.PHONY: handoff update-views check-views exit-summary

# Constraints of each mode as signed off, with the port budgets resolved
$(TILE)/stamps/sdc_%: $(TILE)/stamps/handoff_slow FORCE
	@scripts/stamp $@ $(TILE)/logs/sdc_$*.log scripts/handoff_sdc.tcl flow/common/constraints.tcl $(TILE)/final.odb \
	  constraints/rotation_tile_$*.sdc $(TILE_HANDOFF)/rotation_tile_slow.spef -- $(TILE_HANDOFF)/rotation_tile_$*.sdc -- \
	  env BUILD_DIR=$(TILE) LIBS="$(VIEW_LIBS_slow)" KIT_DIR=$(KIT_DIR) SPEF=$(TILE_HANDOFF)/rotation_tile_slow.spef \
	  SDC=constraints/rotation_tile_$*.sdc OUTPUT=$(TILE_HANDOFF)/rotation_tile_$*.sdc $(PNR_CMD) scripts/handoff_sdc.tcl

$(TOP)/stamps/sdc_%: $(TOP)/stamps/views_slow FORCE
	@scripts/stamp $@ $(TOP)/logs/sdc_$*.log scripts/handoff_sdc.tcl flow/common/constraints.tcl $(TOP)/final.odb \
	  constraints/sunflower_pca_$*.sdc $(TOP_HANDOFF)/sunflower_pca_slow.spef $(TOP_VIEW_LIBS_slow) -- \
	  $(TOP_HANDOFF)/sunflower_pca_$*.sdc -- \
	  env BUILD_DIR=$(TOP) LIBS="$(TOP_VIEW_LIBS_slow)" KIT_DIR=$(KIT_DIR) SPEF=$(TOP_HANDOFF)/sunflower_pca_slow.spef \
	  SDC=constraints/sunflower_pca_$*.sdc OUTPUT=$(TOP_HANDOFF)/sunflower_pca_$*.sdc $(PNR_CMD) scripts/handoff_sdc.tcl

# Views of each level in the hand-off folder
# The LEF and Liberty copies get a header of their own in place of the
# writer's, and are the files that views/ holds.
TILE_DROP := $(HANDOFF_DIR)/rotation_tile
TOP_DROP := $(HANDOFF_DIR)/sunflower_pca
TILE_DROP_SOURCES := $(TILE)/final.gds $(addprefix $(TILE_HANDOFF)/rotation_tile,.lef .v \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))
TOP_DROP_SOURCES := $(HANDOFF_TOP)/final.gds $(addprefix $(HANDOFF_TOP_VIEWS)/sunflower_pca,.lef .v \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))
TILE_DROP_FILES := $(TILE_DROP)/rotation_tile.gds $(addprefix $(TILE_DROP)/,$(notdir $(filter-out %.gds,$(TILE_DROP_SOURCES))))
TOP_DROP_FILES := $(TOP_DROP)/sunflower_pca.gds $(addprefix $(TOP_DROP)/,$(notdir $(filter-out %.gds,$(TOP_DROP_SOURCES))))

$(HANDOFF_CHECKS)/rotation_tile.gather: tile-gds tile-views $(HANDOFF_MODES:%=$(TILE)/stamps/sdc_%) FORCE
	@scripts/stamp $@ $(HANDOFF_CHECKS)/rotation_tile_gather.log scripts/handoff.py $(TILE_DROP_SOURCES) -- \
	  $(TILE_DROP_FILES) -- $(PYTHON) scripts/handoff.py gather --design rotation_tile \
	  --generator flow/tile/views.tcl --into $(TILE_DROP) $(TILE_DROP_SOURCES)

$(HANDOFF_CHECKS)/sunflower_pca.gather: $(HANDOFF_TOP_TARGETS) $(HANDOFF_MODES:%=$(HANDOFF_TOP)/stamps/sdc_%) FORCE
	@scripts/stamp $@ $(HANDOFF_CHECKS)/sunflower_pca_gather.log scripts/handoff.py $(TOP_DROP_SOURCES) -- \
	  $(TOP_DROP_FILES) -- $(PYTHON) scripts/handoff.py gather --design sunflower_pca \
	  --generator flow/top/views.tcl --into $(TOP_DROP) $(TOP_DROP_SOURCES)

# Views read back
# Every corner's netlist, parasitics and model in every mode, each in a
# fresh session, then the abstract's antenna figures against the final
# layout. The top reads the tile's views from the hand-off folder, as the
# chip will.
# $(call read_back,DESIGN,CORNER,MODE,MACRO_LEFS,LIBS)
read_back = env DESIGN=$(1) DROP=$(HANDOFF_DIR)/$(1) CORNER=$(2) MODE=$(3) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEFS="$(4)" LIBS="$(5)" openroad -no_splash -threads 4 -exit scripts/handoff_check.tcl &&
# $(call antenna_back,DESIGN,LEFS,DEF)
antenna_back = env TECH_LEF=$(TECH_LEF) LEFS="$(2)" ABSTRACT=$(HANDOFF_DIR)/$(1)/$(1).lef DEF=$(3) \
  openroad -python -no_splash -exit scripts/lef_antenna_check.py
HANDOFF_CHECK_SCRIPTS := scripts/handoff_check.tcl scripts/lef_antenna_check.py flow/common/constraints.tcl flow/common/annotation.tcl
HANDOFF_SRAM_LIBS_slow := $(SRAM_LIBS_SLOW)
HANDOFF_SRAM_LIBS_typical := $(SRAM_LIBS_TYPICAL)
HANDOFF_SRAM_LIBS_fast := $(SRAM_LIBS_FAST)
TOP_READ_LEFS := $(SRAM_LEFS) $(TILE_DROP)/rotation_tile.lef

$(HANDOFF_CHECKS)/rotation_tile.check: $(HANDOFF_CHECKS)/rotation_tile.gather FORCE
	@scripts/stamp $@ $(HANDOFF_CHECKS)/rotation_tile_check.log $(HANDOFF_CHECK_SCRIPTS) $(TILE_DROP_FILES) \
	  $(TILE)/final.def -- -- bash -c '$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call read_back,rotation_tile,$(corner),$(mode),,$(VIEW_LIBS_$(corner))))) \
	  $(call antenna_back,rotation_tile,$(CELL_LEF),$(TILE)/final.def)'

$(HANDOFF_CHECKS)/sunflower_pca.check: $(HANDOFF_CHECKS)/sunflower_pca.gather $(HANDOFF_CHECKS)/rotation_tile.check FORCE
	@scripts/stamp $@ $(HANDOFF_CHECKS)/sunflower_pca_check.log $(HANDOFF_CHECK_SCRIPTS) $(TOP_DROP_FILES) \
	  $(HANDOFF_TOP)/final.def $(TILE_DROP_FILES) -- -- bash -c '$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call read_back,sunflower_pca,$(corner),$(mode),$(TOP_READ_LEFS), \
	    $(VIEW_LIBS_$(corner)) $(HANDOFF_SRAM_LIBS_$(corner)) $(TILE_DROP)/rotation_tile_$(corner).lib))) \
	  $(call antenna_back,sunflower_pca,$(CELL_LEF) $(TOP_READ_LEFS),$(HANDOFF_TOP)/final.def)'

# Both levels with a manifest of every file's digest and size, the commit and
# whether the tree was clean; each GDS is read back on the way
# The power figures go with the views, with the reports of each level and run
# that name the bench run, netlist and parasitics they came from. They are
# made by make check-power, which make signoff runs first.
handoff: $(HANDOFF_CHECKS)/rotation_tile.check $(HANDOFF_CHECKS)/sunflower_pca.check
	@test -s $(HANDOFF_POWER_DIR)/figures.log || { echo "handoff: no power figures in $(HANDOFF_POWER_DIR)" >&2; false; }
	@rm -rf $(HANDOFF_DIR)/power
	@mkdir -p $(HANDOFF_DIR)/power
	cp $(HANDOFF_POWER_DIR)/figures.log $(POWER_RUNS:%=$(HANDOFF_POWER_DIR)/%.power) $(HANDOFF_DIR)/power/
	$(GDS_PYTHON) scripts/handoff.py manifest $(HANDOFF_DIR)

# Sign-off compares the committed views with the hand-off's.
signoff-tile: $(HANDOFF_CHECKS)/rotation_tile.check
signoff-top: $(HANDOFF_CHECKS)/sunflower_pca.check

# Committed abstracts and timing models
# make check-views fails when the hand-off now gives other files, and make
# update-views copies them into views/.
COMMITTED_VIEWS := $(addprefix rotation_tile/rotation_tile,.lef $(HANDOFF_CORNERS:%=_%.lib)) \
  $(addprefix sunflower_pca/sunflower_pca,.lef $(HANDOFF_CORNERS:%=_%.lib))

check-views: $(HANDOFF_CHECKS)/rotation_tile.check $(HANDOFF_CHECKS)/sunflower_pca.check
	$(foreach view,$(COMMITTED_VIEWS),cmp $(HANDOFF_DIR)/$(view) views/$(notdir $(view)) &&) true

update-views: $(HANDOFF_CHECKS)/rotation_tile.check $(HANDOFF_CHECKS)/sunflower_pca.check
	@mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/

# Exit criteria of the run, the last step of make signoff
# The claimed pixel interval comes from design.json unless given.
EXIT_INTERVAL ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["goal"]["claimed"])')
EXIT_SUMMARY_ARGS ?=

exit-summary:
	$(PYTHON) scripts/exit_summary.py --interval "$(EXIT_INTERVAL)" $(EXIT_SUMMARY_ARGS)

SIGNOFF_STEPS += handoff exit-summary
