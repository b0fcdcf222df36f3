# Release 1.3: the DROPPED register, on a patched copy of the frozen sources

# Patches and build folders
CHANGE_RTL_PATCH ?= eco/dropped_rtl.patch
CHANGE_BENCH_PATCH ?= eco/dropped_bench.patch
CHANGE_PATCHES = $(CHANGE_RTL_PATCH) $(CHANGE_BENCH_PATCH)
CHANGE_RUNS ?= +test=dropped +test=dropped_wrap
CHANGE_DIR ?= build/change
CHANGE_SRC := $(CHANGE_DIR)/src
CHANGE_CHECKS := $(CHANGE_DIR)/checks
CHANGE_CONFIG := signoff/sunflower_pca_dropped.toml

# The changed top's layout, which the power figures are taken on
CHANGE_LAYOUT ?= $(ECO_TOP)/stamps/views

.PHONY: change-sources change-synth function-change signoff-change change-check-xreset change-check-power change-checks

# Patched copy
# rtl/ and tb/ are copied whole, and of tests/ only the files that a patch
# names. A missing patch stops the step, so nothing is judged on a copy
# without the change's bench.
CHANGE_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(wildcard $(CHANGE_PATCHES)))
CHANGE_COPIED := $(sort $(wildcard rtl/* tb/*) $(filter tests/%,$(wildcard $(CHANGE_PATCHED))))
CHANGE_TOP_RTL := $(addprefix $(CHANGE_SRC)/,$(TOP_RTL))
CHANGE_BENCH := $(addprefix $(CHANGE_SRC)/,$(filter tb/%,$(shell cat tb/bench.f)))

change-sources: $(CHANGE_DIR)/stamps/sources

$(CHANGE_DIR)/stamps/sources: FORCE
	@scripts/stamp $@ $(CHANGE_DIR)/logs/sources.log flow/change/design_json.py design.json $(CHANGE_COPIED) \
	  $(CHANGE_PATCHES) -- $(CHANGE_SRC)/design.json $(addprefix $(CHANGE_SRC)/,$(CHANGE_COPIED)) -- \
	  sh -c 'rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC) && cp --parents $(CHANGE_COPIED) $(CHANGE_SRC) \
	  $(foreach patch,$(CHANGE_PATCHES),&& patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(CHANGE_SRC) \
	  -i $(abspath $(patch)) < /dev/null) \
	  && $(PYTHON) flow/change/design_json.py --design design.json --copy $(CHANGE_SRC) \
	  --plusargs $(CHANGE_RUNS) --output $(CHANGE_SRC)/design.json'

# Synthesis of the patched RTL, the reference of the equivalence check
# The top's own synthesis rule runs on the copy, into the change's folder.
# The release's netlist is made first, since the census is taken against it,
# and with it the tile's views, which the second make then leaves alone.
CHANGE_NETLIST := $(CHANGE_DIR)/synth/synth.v

change-synth: $(CHANGE_DIR)/stamps/sources $(TOP)/stamps/synth
	@$(MAKE) --no-print-directory -o $(TILE)/stamps/handoff_slow TOP=$(CHANGE_DIR) TOP_RTL="$(CHANGE_TOP_RTL)" \
	  $(CHANGE_DIR)/stamps/synth
	$(PYTHON) flow/change/cell_census.py $(CHANGE_NETLIST) $(TOP_NETLIST) > $(CHANGE_DIR)/synth/census_diff.txt
	@sed -n '/^changed\|^no cell type/,$$p' $(CHANGE_DIR)/synth/census_diff.txt
	@grep '^total' $(CHANGE_DIR)/synth/census_diff.txt

# Function of the change: lock, design, testbench, mutants and coverage
function-change: $(CHANGE_DIR)/stamps/sources
	signoff run $(CHANGE_CONFIG) --only $(FUNCTION_CHECKS) -j 4 --out build/ci/signoff-change

# Sign-off of the changed top, with the tile as released
# The run finds the tile's own report under build/signoff, and compares the
# committed views with the changed top's hand-off.
signoff-change: change-synth top-metal-eco $(HANDOFF_CHECKS)/sunflower_pca.check
	signoff run $(CHANGE_CONFIG) $(SIGNOFF_ARGS) -D base=$(ECO_TOP_BASE) -D change=$(ECO_TOP) -D tile=$(ECO_TOP_TILE)

# Own checks on the patched design
# The release's rules run again in a make of their own, with the copy's RTL
# and bench, the changed top's netlist and parasitics, and the change's
# folder. Their targets are fixed when make reads checks.mk, so variables set
# for one target alone can't move them. The release's views are not remade
# there: -o keeps their stamps as they are.
CHANGE_RELEASE_VIEWS := -o $(TILE)/stamps/handoff_slow -o $(TOP)/stamps/views_slow

change-checks: change-check-xreset change-check-power

change-check-xreset: $(CHANGE_DIR)/stamps/sources
	@$(MAKE) --no-print-directory CHECK_DIR=$(CHANGE_CHECKS) TOP_RTL="$(CHANGE_TOP_RTL)" check-xreset

change-check-power: $(CHANGE_DIR)/stamps/sources $(CHANGE_LAYOUT)
	@$(MAKE) --no-print-directory $(CHANGE_RELEASE_VIEWS) CHECK_DIR=$(CHANGE_CHECKS) POWER_BENCH="$(CHANGE_BENCH)" \
	  POWER_TOP_NETLIST=$(ECO_TOP)/handoff/sunflower_pca.v POWER_TOP_SPEF=$(ECO_TOP)/handoff/sunflower_pca_slow.spef \
	  TILE_HANDOFF=$(ECO_TOP_TILE)/handoff check-power
