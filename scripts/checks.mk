# The project's own checks beside sign-off

CHECK_DIR := build/checks

.PHONY: check-gating check-xreset check-scan-tile check-scan-top check-scan-window-reject check-power check-flat-timing

# Clock-gate share, on the final netlists
GATING_TILE_NETLIST ?= $(TILE_HANDOFF)/rotation_tile.v
GATING_TOP_NETLIST ?= $(TOP_HANDOFF)/sunflower_pca.v

check-gating: $(TILE)/stamps/handoff_slow $(TOP)/stamps/views_slow
	@mkdir -p $(CHECK_DIR)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
	  LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" \
	  TILE_NETLIST=$(GATING_TILE_NETLIST) TOP_NETLIST=$(GATING_TOP_NETLIST) \
	  openroad -no_splash -threads 1 -exit scripts/check_gating.tcl 2>&1 | tee $(CHECK_DIR)/gating.log

# Control outputs from an unknown start, in the four-state simulator
# The kit's models come last, since their timescale holds for the files after them.
SIM_SRAM_MODELS := $(SRAMS:%=$(SRAM_DIR)/verilog/%.v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XRESET_FILES = tests/xreset_tb.sv $(TOP_RTL) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)

check-xreset:
	@mkdir -p $(CHECK_DIR)
	timeout 900 $(call sim_run,xreset_tb,$(XRESET_FILES),$(CHECK_DIR)/xreset.log) || { tail -n 20 $(CHECK_DIR)/xreset.log; false; }
	@grep '^XRESET PASS' $(CHECK_DIR)/xreset.log

# Scan shift through every chain of the final netlists
# The chains' lengths come from tracing the netlist; the shift bench checks
# that every chain takes exactly that many cycles.
SCAN_TILE_NETLIST ?= $(TILE_HANDOFF)/rotation_tile.v
SCAN_TOP_NETLIST ?= $(TOP_HANDOFF)/sunflower_pca.v
SCAN_CHAIN_LENGTHS = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LIBS="$(CELL_LIB_SLOW)" \
  openroad -no_splash -threads 1 -exit scripts/scan_chains.tcl

$(CHECK_DIR)/scan_tile/chains.args: $(SCAN_TILE_NETLIST) scripts/scan_chains.tcl | $(TILE)/stamps/handoff_slow
	@mkdir -p $(dir $@)
	MACRO_LEFS= NETLIST=$(SCAN_TILE_NETLIST) DESIGN=rotation_tile CHAINS=4 TILE_CHAINS= OUTPUT=$@ \
	  $(SCAN_CHAIN_LENGTHS) > $(dir $@)chains.log 2>&1 || { rm -f $@; tail -n 5 $(dir $@)chains.log; false; }
	grep '^chain' $(dir $@)chains.log

$(CHECK_DIR)/scan_top/chains.args: $(SCAN_TOP_NETLIST) $(CHECK_DIR)/scan_tile/chains.args scripts/scan_chains.tcl \
  | $(TOP)/stamps/views_slow
	@mkdir -p $(dir $@)
	MACRO_LEFS="$(SRAM_LEFS) $(TILE_HANDOFF)/rotation_tile.lef" NETLIST=$(SCAN_TOP_NETLIST) DESIGN=sunflower_pca \
	  CHAINS=20 TILE_CHAINS=$(CHECK_DIR)/scan_tile/chains.args OUTPUT=$@ \
	  $(SCAN_CHAIN_LENGTHS) > $(dir $@)chains.log 2>&1 || { rm -f $@; tail -n 5 $(dir $@)chains.log; false; }
	grep '^chain' $(dir $@)chains.log

check-scan-tile: $(CHECK_DIR)/scan_tile/chains.args
	timeout 900 $(call sim_run,scan_shift_tile_tb,tests/scan_shift_tile_tb.sv tests/scan_shift_check.sv \
	  $(SCAN_TILE_NETLIST) $(SIM_CELL_MODELS) $$(cat $<),$(CHECK_DIR)/scan_tile/shift.log) \
	  || { tail -n 20 $(CHECK_DIR)/scan_tile/shift.log; false; }
	@grep '^SCAN PASS' $(CHECK_DIR)/scan_tile/shift.log

check-scan-top: $(CHECK_DIR)/scan_top/chains.args
	timeout 1800 $(call sim_run,scan_shift_top_tb,tests/scan_shift_top_tb.sv tests/scan_shift_check.sv \
	  $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $$(cat $<),$(CHECK_DIR)/scan_top/shift.log) \
	  || { tail -n 20 $(CHECK_DIR)/scan_top/shift.log; false; }
	@grep '^SCAN PASS' $(CHECK_DIR)/scan_top/shift.log

# The window check's own test
# The tile's shift is run with scan_en moved to just after the rising edge and
# to past the window's end. Each run must fail, not by the time limit, with the
# window's message.
SCAN_WINDOW_REJECT_NS := 2 25

check-scan-window-reject: $(CHECK_DIR)/scan_tile/chains.args
	@failed=0; \
	for at_ns in $(SCAN_WINDOW_REJECT_NS); do \
	  log=$(CHECK_DIR)/scan_tile/reject_$$at_ns.log; status=0; \
	  timeout 900 $(call sim_run,scan_shift_tile_tb,tests/scan_shift_tile_tb.sv tests/scan_shift_check.sv \
	    $(SCAN_TILE_NETLIST) $(SIM_CELL_MODELS) $$(cat $<) +scan_en_at_ns=$$at_ns,$$log) || status=$$?; \
	  if [ $$status != 0 ] && [ $$status != 124 ] && grep -q 'SCAN WINDOW: scan_en changed' $$log \
	    && ! grep -q '^SCAN PASS' $$log; then \
	    echo "PASS scan_en at $$at_ns ns rejected (exit status $$status)"; grep -m 1 'SCAN WINDOW' $$log; \
	  else \
	    echo "FAIL scan_en at $$at_ns ns: exit status $$status, not rejected by the window check"; tail -n 5 $$log; failed=1; \
	  fi; \
	done; \
	test $$failed = 0

# Standard-cell power at the slow corner over the bench's windows
# The bench runs on the final top netlist with the routed tile in each tile
# instance, from a random start as in silicon, once whole to find its window
# and once more up to the window's end for the activity. The simulator counts
# the stop at the end as a failure, so that run is judged by where it stopped
# and by the bench's own messages. Both levels are timed with their built
# clock trees and extracted parasitics.
POWER_RUNS := workload quarter idle
POWER_DIR := $(CHECK_DIR)/power
POWER_TOP_NETLIST ?= $(TOP_HANDOFF)/sunflower_pca.v
POWER_TOP_SPEF ?= $(TOP_HANDOFF)/sunflower_pca_slow.spef
POWER_TILE_NETLIST ?= $(TILE_HANDOFF)/rotation_tile.v
POWER_TILE_SPEF ?= $(TILE_HANDOFF)/rotation_tile_slow.spef
POWER_BENCH := $(filter tb/%,$(shell cat tb/bench.f))
POWER_SIM_FILES = $(POWER_BENCH) $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)
POWER_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SAIF_SCOPE=sunflower_pca_tb/dut
POWER_TILE_ENV = LEVEL=tile MACRO_LEFS= LIBS="$(CELL_LIB_SLOW)" NETLIST=$(POWER_TILE_NETLIST) \
  SDC=$(TILE_SDC) SPEF=$(POWER_TILE_SPEF)
POWER_TOP_ENV = LEVEL=top MACRO_LEFS="$(SRAM_LEFS) $(TILE_HANDOFF)/rotation_tile.lef" \
  LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TILE_HANDOFF)/rotation_tile_slow.lib" NETLIST=$(POWER_TOP_NETLIST) \
  SDC=$(TOP_SDC) SPEF=$(POWER_TOP_SPEF)

$(POWER_DIR)/%.power: $(POWER_SIM_FILES) $(POWER_TOP_SPEF) $(POWER_TILE_SPEF) scripts/power.tcl flow/common/annotation.tcl tools/tools.mk \
  | $(TILE)/stamps/handoff_slow $(TOP)/stamps/views_slow
	@mkdir -p $(POWER_DIR)
	timeout 1800 $(call sim_gates,sunflower_pca_tb,$(POWER_SIM_FILES) +test=$*,$(POWER_DIR)/$*.log) \
	  || { tail -n 5 $(POWER_DIR)/$*.log; false; }
	grep -q '^BENCH PASS' $(POWER_DIR)/$*.log
	from=$$(awk '$$1 == "FIGURE" && $$2 == "$*_from_ns" {printf "%.0f", $$3 * 1000}' $(POWER_DIR)/$*.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "$*_to_ns" {printf "%.0f", $$3 * 1000}' $(POWER_DIR)/$*.log); \
	test -n "$$from"; \
	test -n "$$to"; \
	echo "$* window $$from to $$to ps"; \
	rm -f $(POWER_DIR)/$*.window.log* $(POWER_DIR)/$*.saif; \
	timeout 3600 $(call sim_window,sunflower_pca_tb,$(POWER_SIM_FILES) +test=$*,$(POWER_DIR)/$*.window.log,$(POWER_DIR)/$*.saif,sunflower_pca_tb.dut,$$from,$$to) \
	  || true; \
	$(call sim_ended_at,$(POWER_DIR)/$*.window.log,$$to)
	! grep -q 'BENCH FAIL' $(POWER_DIR)/$*.window.log
	RUN=$* SAIF=$(POWER_DIR)/$*.saif $(POWER_ENV) $(POWER_TILE_ENV) \
	  timeout 1800 openroad -no_splash -threads 4 -exit scripts/power.tcl > $(POWER_DIR)/$*.tile.log 2>&1
	RUN=$* SAIF=$(POWER_DIR)/$*.saif $(POWER_ENV) $(POWER_TOP_ENV) \
	  timeout 1800 openroad -no_splash -threads 4 -exit scripts/power.tcl > $(POWER_DIR)/$*.top.log 2>&1
	grep -h '^POWER' $(POWER_DIR)/$*.tile.log $(POWER_DIR)/$*.top.log > $@

check-power: $(POWER_RUNS:%=$(POWER_DIR)/%.power)
	tclsh scripts/power_figures.tcl $^ | tee $(POWER_DIR)/figures.log

# Flat timing across the hierarchy
# Each mode and corner is timed in sessions of its own: the tile alone, the
# top on the tile's models, and the top with the routed tile's netlist and
# parasitics in every tile instance. Every session runs, and the summary
# then sets them side by side.
FLAT_DIR := $(CHECK_DIR)/flat_timing
FLAT_TILE_VIEWS = $(TILE_HANDOFF)
FLAT_TOP_VIEWS = $(TOP_HANDOFF)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_LIBS_slow := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
FLAT_LIBS_fast := $(CELL_LIB_FAST) $(SRAM_LIBS_FAST)

# $(call flat_session,MODE,CORNER,SCOPE)
flat_session = env SCOPE=$(3) MODE=$(1) CORNER=$(2) LIBS="$(FLAT_LIBS_$(2))" \
  SDC=constraints/$(if $(filter tile,$(3)),rotation_tile,sunflower_pca)_$(1).sdc \
  TILE_NETLIST=$(FLAT_TILE_VIEWS)/rotation_tile.v TILE_SPEF=$(FLAT_TILE_VIEWS)/rotation_tile_$(2).spef \
  TILE_LIB=$(FLAT_TILE_VIEWS)/rotation_tile_$(2).lib \
  TOP_NETLIST=$(FLAT_TOP_VIEWS)/sunflower_pca.v TOP_SPEF=$(FLAT_TOP_VIEWS)/sunflower_pca_$(2).spef \
  BASELINES="$(if $(filter flat,$(3)),$(FLAT_DIR)/$(1)_$(2)_tile.txt $(FLAT_DIR)/$(1)_$(2)_top.txt)" \
  OUTPUT=$(FLAT_DIR)/$(1)_$(2)_$(3).txt timeout 900 $(PNR_CMD) scripts/flat_timing.tcl \
  > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1 || { tail -n 5 $(FLAT_DIR)/$(1)_$(2)_$(3).log; failed=1; };

check-flat-timing: $(FLAT_CORNERS:%=$(TOP)/stamps/views_%) $(FLAT_CORNERS:%=$(TILE)/stamps/handoff_%)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.txt
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach scope,tile top flat, \
	  $(call flat_session,$(mode),$(corner),$(scope))))) \
	grep -h '^\(tile\|top\|flat\) \|^FAIL' $(FLAT_DIR)/*.log || true; \
	SCOPE=summary tclsh scripts/flat_timing.tcl $(FLAT_DIR) | tee $(FLAT_DIR)/summary.log; \
	test $$failed = 0
	@grep -q '^FLAT TIMING PASS' $(FLAT_DIR)/summary.log
