# Tools of the flow; no other make file names them

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQ_THREADS ?= 8

# Synthesis
SYNTH_CMD = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route
PNR_CMD = laypnr -threads $(PNR_THREADS) -no_splash -exit

# Simulation
SIM_CMD = poppy sim

# Equivalence
# The reference is the RTL as one flat module of word-level cells. The scan
# outputs leave it and a copy of the netlist, and the job holds the test pins
# at their functional values.
EQ_CMD = env EQ_THREADS=$(EQ_THREADS) PYTHON=$(PYTHON) tools/equivalence.sh
EQ_JOB_TILE = tools/eq_rotation_tile.yaml
EQ_JOB_TILE_PLACE = tools/eq_rotation_tile_place.yaml
EQ_SCRIPTS = tools/equivalence.sh tools/strip_ports.py

# Proofs that must fail, of netlist copies in which one clock gate can glitch
# (the arguments of EQ_CMD with the gate's instance after the folder)
EQ_REJECT_CMD = env EQ_THREADS=$(EQ_THREADS) PYTHON=$(PYTHON) tools/equivalence_reject.sh

# Folded sources against release 1.3's patched copy
# $(FOLD_EQ_CMD) rtl FOLDER JOB TOP BOX "LIBERTY" GOLDEN_RTL... -- CANDIDATE_RTL...
# $(FOLD_EQ_CMD) netlist FOLDER JOB TOP "LIBERTY" GOLDEN_NETLIST CANDIDATE_NETLIST
# $(FOLD_EQ_CMD) reject FOLDER PORT JOB TOP BOX "LIBERTY" GOLDEN_RTL... -- CANDIDATE_RTL...
FOLD_EQ_CMD = env EQ_THREADS=$(EQ_THREADS) PYTHON=$(PYTHON) tools/fold_equivalence.sh
FOLD_EQ_JOB_RTL = tools/eq_fold_rtl.yaml
FOLD_EQ_JOB_SYNTH = tools/eq_fold_synth.yaml

# Simulation runs of the project's own checks
# $(call sim_run,TOP,FILES,LOG): four-state, seed 1, exits non-zero on an error
SIM_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
sim_run = $(SIM_CMD) $(2) --timescale 1ns/1ps --top $(1) --seed 1 --threads 1 > $(3) 2>&1

# Gate-level runs of the bench for the power figures, every flop starting at
# a random value and timing checks off
# $(call sim_gates,TOP,FILES,LOG): a whole run
# $(call sim_window,TOP,FILES,LOG,ACTIVITY,SCOPE,FROM_PS,TO_PS): net activity
# of SCOPE written to ACTIVITY (SAIF) from FROM_PS, and the run stopped at TO_PS
# $(call sim_ended_at,LOG,TO_PS): the windowed run stopped at its time limit,
# at its last event before TO_PS, which lies less than 10 ns before it
sim_gates = $(SIM_CMD) $(2) -nospecify -initreg random:1 --timescale 1ns/1ps --top $(1) --seed 1 --threads 4 > $(3) 2>&1
sim_window = $(SIM_CMD) $(2) -nospecify -initreg random:1 --timescale 1ns/1ps --top $(1) --seed 1 --threads 4 \
  --activity $(4) --activity-scope $(5) --activity-from $(6) -timeout $(7) --status $(3).status --status-ended > $(3) 2>&1
sim_ended_at = awk -v limit=$(2) '$$1 == "timeout" && $$2 <= limit && $$2 > limit - 10000 {ended = 1} END {exit !ended}' $(1).status
