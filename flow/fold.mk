# Folded sources against release 1.3's patched copy

# Release 1.3 from git
# Its own make files build the patched copy and its synthesis in its own
# build folder, so the reference is made as the release made it.
FOLD_COMMIT := 28b6a2ce5e5570214c7d9c08b5018ce0d23ac15f
FOLD_DIR := build/fold
FOLD_RELEASE := $(FOLD_DIR)/release
FOLD_RELEASE_SRC := $(FOLD_RELEASE)/build/change/src
FOLD_RELEASE_NETLIST := $(FOLD_RELEASE)/build/change/synth/synth.v
FOLD_RELEASE_MAKE = $(MAKE) -C $(FOLD_RELEASE) --no-print-directory SYNTH_THREADS=$(SYNTH_THREADS) \
  PNR_THREADS=$(PNR_THREADS) PYTHON=$(PYTHON)

# Both tops are compared with the tile as a black box and the SRAMs as macros.
FOLD_LIBS = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)

.PHONY: fold-equivalence fold-release-sources fold-release-synth fold-rtl-equivalence fold-synth-equivalence \
  fold-equivalence-reject

fold-equivalence: fold-rtl-equivalence fold-synth-equivalence

$(FOLD_DIR)/stamps/release: FORCE
	@scripts/stamp $@ $(FOLD_DIR)/logs/release.log -- $(FOLD_RELEASE)/Makefile -- \
	  sh -c 'rm -rf $(FOLD_RELEASE) && mkdir -p $(FOLD_RELEASE) && git archive -o $(FOLD_DIR)/release.tar $(FOLD_COMMIT) \
	  && tar -xf $(FOLD_DIR)/release.tar -C $(FOLD_RELEASE) && rm $(FOLD_DIR)/release.tar'

fold-release-sources: $(FOLD_DIR)/stamps/release
	$(FOLD_RELEASE_MAKE) change-sources

fold-release-synth: $(FOLD_DIR)/stamps/release
	$(FOLD_RELEASE_MAKE) change-synth

# RTL proof
# Both tops are read from the same list of names, so a fold must leave the
# set of RTL files as it was.
fold-rtl-equivalence: fold-release-sources
	diff <(cd $(FOLD_RELEASE_SRC) && ls rtl) <(ls rtl)
	$(FOLD_EQ_CMD) rtl $(FOLD_DIR)/rtl $(FOLD_EQ_JOB_RTL) sunflower_pca rotation_tile "$(FOLD_LIBS)" \
	  $(addprefix $(FOLD_RELEASE_SRC)/,$(TOP_RTL)) -- $(TOP_RTL)

# Synthesis proof
fold-synth-equivalence: synth-top fold-release-synth
	$(FOLD_EQ_CMD) netlist $(FOLD_DIR)/synth $(FOLD_EQ_JOB_SYNTH) sunflower_pca \
	  "$(FOLD_LIBS) $(TILE_HANDOFF)/rotation_tile_slow.lib" $(FOLD_RELEASE_NETLIST) $(TOP_NETLIST)

# The RTL proof's own test
# A copy of the folded RTL whose DROPPED counter steps by two must fail with
# a traced difference at the read data.
FOLD_REJECT := $(FOLD_DIR)/reject

fold-equivalence-reject: fold-release-sources
	rm -rf $(FOLD_REJECT)/src
	mkdir -p $(FOLD_REJECT)/src
	cp -r rtl $(FOLD_REJECT)/src/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FOLD_REJECT)/src -i $(abspath tests/cases/fold_dropped_step.patch) < /dev/null
	$(FOLD_EQ_CMD) reject $(FOLD_REJECT)/proof reg_rdata $(FOLD_EQ_JOB_RTL) sunflower_pca rotation_tile "$(FOLD_LIBS)" \
	  $(addprefix $(FOLD_RELEASE_SRC)/,$(TOP_RTL)) -- $(addprefix $(FOLD_REJECT)/src/,$(TOP_RTL))
