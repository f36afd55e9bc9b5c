# Lightship-JCE

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
MAKEFLAGS += --no-print-directory

PYTHON ?= python3
THREADS ?= 8
export NUM_CORES := $(THREADS)

# The level: jce (one caster), its derivative jce2 (two casters), jce2_rev,
# jce2 with the REVISION register made by a metal-only change on jce2's routed
# database, or jce2_fast, jce2 with the same register at 855 ps.
# Each has its own design description, sign-off configuration and build folder;
# every step takes its files and defines from the description.
LEVEL ?= jce
ifeq ($(LEVEL),jce)
BUILD := build
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
# CI doesn't place jce, so its early check takes the synthesized netlist
EARLY_STEP = synth
EARLY_INPUT = $(SYNTH_NETLIST)
else ifeq ($(LEVEL),jce2)
BUILD := build/jce2
DESIGN_JSON := designs/jce2.json
FLOW_CONFIG := flow/jce2.mk
else ifeq ($(LEVEL),jce2_rev)
BUILD := build/jce2_rev
DESIGN_JSON := designs/jce2_rev.json
FLOW_CONFIG := flow/jce2.mk
# The layout is jce2's with the change made in flow-rev
# (flow/revision.mk). No flop changes, so the scan chains are the base's.
FLOW_WORK := $(BUILD)/flow-rev
SCAN_CHAINS := build/jce2/flow/scan_chains.txt
HANDOFF_CHAINS := $(SCAN_CHAINS)
CHECK_CHAINS := $(SCAN_CHAINS)
CHECK_DEF := $(FLOW_WORK)/final.odb
CHECK_NETLIST := $(FLOW_WORK)/final.v
else ifeq ($(LEVEL),jce2_fast)
BUILD := build/jce2_fast
DESIGN_JSON := designs/jce2_fast.json
FLOW_CONFIG := flow/jce2_fast.mk
# The grade at 855 ps (flow/fast.mk): the constraints read the period from
# the environment
export JCE_CORE_PERIOD := 855
EARLY_STEP = synth
EARLY_INPUT = $(SYNTH_NETLIST)
else
$(error LEVEL is jce, jce2, jce2_rev or jce2_fast, not $(LEVEL))
endif
# Every other level is timed at 943 ps, whatever a calling make exported
ifneq ($(LEVEL),jce2_fast)
unexport JCE_CORE_PERIOD
endif
export DESIGN_JSON

# Both levels keep release 1.0's west and east pin centres
CHECK_PIN_REFERENCE := flow/pins_released.txt
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
CI_DIR := $(BUILD)/ci
SIM_DIR ?= $(BUILD)/sim
TEST ?= workload

design_list = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))$(1))')
RTL := $(call design_list,["files"])
BENCH := $(call design_list,["bench"]["files"])
DEFINES := $(call design_list,.get("defines") or [])
SIM_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
MODELS := $(wildcard tb/models/*.sv)

# The constraints source the port budget helper that comes with the sign-off command
export JCE_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# Stage stamps are named by a hash of the stage's inputs, so a stage reruns when
# their content changes and never for a newer date alone.
# $(call keyed,FOLDER,INPUTS,COMMAND)
define keyed
mkdir -p $(1); \
key=$$(find $(2) -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16); \
if [ -e $(1)/.pass-$$key ]; then echo "$(1): inputs unchanged ($$key)"; \
else rm -f $(1)/.pass-*; $(3); touch $(1)/.pass-$$key; fi
endef

include tools/synth.mk
-include flow/flow.mk
-include flow/eco.mk
include tools/own_checks.mk
-include flow/handoff.mk
-include flow/revision.mk
-include flow/fast.mk

PLACED_DEF ?= $(BUILD)/flow/placed.def
PLACED_NETLIST ?= $(BUILD)/flow/placed.v

.PHONY: cases sim bench model-check early signoff release ci clean sram-timing

cases:
	$(PYTHON) tests/gen_cases.py

# Testbench in Verilator, as sign-off builds it
# Verilator ends a run with a summary of its own after the bench's last line, so
# the verdict is the last line that starts with BENCH, and a run fails on any
# BENCH FAIL, error or failed assertion, as sign-off judges it.
# SIM_ARGS adds plusargs (make sim TEST=string_rates SIM_ARGS=+stream=rate_void_0_55).
SIM_ARGS ?=

sim:
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module jce_tb $(addprefix -D,$(DEFINES)) \
	  --Mdir $(SIM_DIR)/obj -o jce_tb $(BENCH) $(MODELS) $(RTL)
	$(SIM_DIR)/obj/jce_tb +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) $(SIM_ARGS) | tee $(SIM_DIR)/$(TEST).log
	$(PYTHON) scripts/bench_verdict.py $(SIM_DIR)/$(TEST).log

# Mutants and coverage repeat the bench many times, so they can be left out
# while working (make bench BENCH_CHECKS=lock,design,bench)
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(CI_DIR)/bench

model-check:
	$(PYTHON) -m unittest model.test_model

# Unit testbenches in Verilator, the same at every level. Each part runs, and
# a miss in any of them fails the target.
UNIT_DIR := build/unit

.PHONY: unit
unit:
	status=0; \
	sh tests/unit/front/run.sh $(UNIT_DIR)/front || status=1; \
	BUILD_DIR=$(UNIT_DIR)/string_path sh tests/unit/string_path/run.sh || status=1; \
	sh tests/unit/number_path/run.sh $(UNIT_DIR)/number_path || status=1; \
	sh tests/unit/back/run.sh $(UNIT_DIR)/back || status=1; \
	exit $$status

# On the placed layout, or on the synthesized netlist at a level that CI
# doesn't place (jce, jce2_rev)
EARLY_STEP ?= place
EARLY_INPUT ?= $(PLACED_DEF)

early: $(EARLY_STEP)
	$(call keyed,$(CI_DIR)/early-stamp,$(EARLY_INPUT) constraints signoff $(DESIGN_JSON),\
	  signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT) --out $(CI_DIR)/early)

# The whole level from a clean checkout: layout to GDS, sign-off, the own
# checks, the hand-off views with the route trial, and the SRAM path report.
# Every part runs, and any miss fails the target. jce2_rev sets its own
# layout steps and final layout, and its comparison with jce2's views, in
# flow/revision.mk.
FINAL_LAYOUT ?= $(BUILD)/flow-eco/final
LAYOUT_STEPS ?= synth final eco
RELEASE_COMPARE ?=

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff:
	for step in $(LAYOUT_STEPS); do $(MAKE) $$step; done
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks ROUTED_DEF=$(FINAL_LAYOUT).def SCAN_NETLIST=$(FINAL_LAYOUT).v || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) handoff handoff-trial HANDOFF_LAYOUT=$(FINAL_LAYOUT) || status=1; \
	$(MAKE) sram-timing HANDOFF_LAYOUT=$(FINAL_LAYOUT) || status=1; \
	$(MAKE) leakage || status=1; \
	for step in $(RELEASE_COMPARE); do $(MAKE) $$step || status=1; done; \
	exit $$status

# Leakage by cell flavour at sign-off's power corner, from its power table
.PHONY: leakage
leakage:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/leakage.py build/signoff/$(LEVEL)/power/instances.tsv | tee $(CHECKS_DIR)/leakage.log

# The release bars on the layout that make signoff built, in a folder of their
# own so that the whole run's reports stay
release:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out $(BUILD)/release

# Everything CI runs. The bench checks of every level and jce2's flow run side
# by side, 4 + 4 + 4 + 4 + 8 threads. They start as separate makes, not under make -j,
# because the flow's own makefile races for its stage files inside a job server.
CI_LEVELS = ci-jce ci-jce2-bench ci-jce2-rev ci-jce2-fast ci-jce2-flow

ci:
	$(MAKE) model-check
	$(MAKE) cases
	$(MAKE) unit
	mkdir -p $(CI_DIR)
	status=0; pids=(); \
	for part in $(CI_LEVELS); do $(MAKE) $$part > $(CI_DIR)/$$part.log 2>&1 & pids+=($$!); done; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	for part in $(CI_LEVELS); do echo "== $$part"; cat $(CI_DIR)/$$part.log; done; \
	exit $$status

.PHONY: $(CI_LEVELS) synth-guard

ci-jce:
	$(MAKE) LEVEL=jce THREADS=4 bench
	$(MAKE) LEVEL=jce THREADS=4 synth-guard
	$(MAKE) LEVEL=jce THREADS=4 early

ci-jce2-bench:
	$(MAKE) LEVEL=jce2 THREADS=4 bench

# jce2_rev on the patched copies of the RTL and the testbench
ci-jce2-rev:
	$(MAKE) LEVEL=jce2_rev THREADS=4 bench
	$(MAKE) LEVEL=jce2_rev THREADS=4 early

# The grade at 855 ps, on its synthesized netlist
ci-jce2-fast:
	$(MAKE) LEVEL=jce2_fast THREADS=4 bench
	$(MAKE) LEVEL=jce2_fast THREADS=4 early

ci-jce2-flow:
	$(MAKE) LEVEL=jce2 THREADS=8 reset-x
	$(MAKE) LEVEL=jce2 THREADS=8 synth-guard
	$(MAKE) LEVEL=jce2 THREADS=8 place
	$(MAKE) LEVEL=jce2 THREADS=8 check-floorplan
	$(MAKE) LEVEL=jce2 THREADS=8 eq
	$(MAKE) LEVEL=jce2 THREADS=8 early

# The synthesized netlists of release 1.8, byte for byte, so that a change in
# synthesis or RTL shows before any layout
GUARD_SHA256_jce := 2464c0fa9ab9c1410e0f0ab64f08059b1e86d6e4981868aade1169d4fc6ceb07
GUARD_SHA256_jce2 := 8f1e7e7d2d1a526a40d0e67a683142fdf3d2d59eafbcf389fc734902f5058113

synth-guard: synth
	@sum=$$(sha256sum $(SYNTH_NETLIST) | cut -c1-64); \
	if [ "$$sum" = $(GUARD_SHA256_$(LEVEL)) ]; then echo "synth-guard: $(SYNTH_NETLIST) equals release 1.8's"; \
	else echo "synth-guard: FAIL, $(SYNTH_NETLIST) differs from release 1.8's (sha256 $$sum)"; exit 1; fi

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(CI_DIR) $(SIM_DIR) $(FOUR_STATE_DIR) $(FLOW_WORK)

# Slack and clock arrival at the SRAMs from the hand-off SPEF, one corner a
# session. The worst setup at SS must reach the level's goal.
SRAM_TIMING_DIR := $(BUILD)/checks/sram_timing
SRAM_SETUP_GOAL_PS ?= 0

sram-timing: $(HANDOFF_SPEFS)
	mkdir -p $(SRAM_TIMING_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in ss) libs="$(HANDOFF_LIBS_ss)";; tt) libs="$(HANDOFF_LIBS_tt)";; ff) libs="$(HANDOFF_LIBS_ff)";; esac; \
	  TIMING_LEFS="$(HANDOFF_LEFS)" TIMING_LIBS="$$libs" TIMING_DEF=$(HANDOFF_DEF) \
	    TIMING_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$$corner.spef TIMING_SDC=constraints/jce_func.sdc \
	    TIMING_CORNER=$$corner openroad -no_init -no_splash -exit -threads 4 scripts/sram_timing.tcl \
	    > $(SRAM_TIMING_DIR)/$$corner.log 2>&1 || { tail -n 5 $(SRAM_TIMING_DIR)/$$corner.log; exit 1; }; \
	  grep -q '^sram timing' $(SRAM_TIMING_DIR)/$$corner.log || { tail -n 5 $(SRAM_TIMING_DIR)/$$corner.log; exit 1; }; \
	  grep -h '^float path\|^sram timing' $(SRAM_TIMING_DIR)/$$corner.log; \
	done
	@awk -v goal=$(SRAM_SETUP_GOAL_PS) '/^sram timing ss: worst setup/ { found = 1; slack = $$6 } \
	  END { if (!found) { print "sram timing: FAIL, no SS summary"; exit 1 } \
	    verdict = slack >= goal ? "PASS" : "FAIL"; \
	    printf "sram timing: worst setup at SS %.1f ps, goal %s ps: %s\n", slack, goal, verdict; exit verdict != "PASS" }' \
	  $(SRAM_TIMING_DIR)/ss.log | tee $(SRAM_TIMING_DIR)/verdict.txt
