# Own checks: layout rules in OpenROAD, reset and scan shift simulations in poppy, mutant proofs in eqcheck

CHECKS_DIR := $(BUILD)/checks
ROUTED_DEF ?= $(BUILD)/flow/final.def
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.txt
CHECK_NETLIST ?= $(SYNTH_NETLIST)

CHECK_TCL = openroad -no_init -no_splash -exit -threads 1

# One poppy run; the scripts set FILES, TOP and PLUSARGS
POPPY_RUN = poppy sim --threads $(THREADS) $(addprefix -D,$(DEFINES)) -f $$FILES --top $$TOP $$PLUSARGS
POPPY_GATES = $(POPPY_RUN) -nospecify
POPPY_RANDOM = --two-state-module jce_top --two-state=random

.PHONY: own-checks layout-checks check-slvt check-utilization check-clock-layers \
  check-reserved-tracks check-spares check-spares-fault check-slvt-netlist reset-x reset-x-netlist scan-shift

own-checks: layout-checks check-spares-fault reset-x reset-x-netlist scan-shift

layout-checks: check-slvt check-utilization check-clock-layers check-reserved-tracks check-spares

check-slvt:
	mkdir -p $(CHECKS_DIR)
	DEF=$(ROUTED_DEF) $(CHECK_TCL) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt.log 2>&1 \
	  || { tail -n 3 $(CHECKS_DIR)/slvt.log; exit 1; }
	tail -n 1 $(CHECKS_DIR)/slvt.log

check-slvt-netlist:
	mkdir -p $(CHECKS_DIR)
	NETLIST=$(CHECK_NETLIST) $(CHECK_TCL) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt_netlist.log 2>&1 \
	  || { tail -n 3 $(CHECKS_DIR)/slvt_netlist.log; exit 1; }
	tail -n 1 $(CHECKS_DIR)/slvt_netlist.log

check-utilization:
	mkdir -p $(CHECKS_DIR)
	DEF=$(ROUTED_DEF) $(CHECK_TCL) scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1 \
	  || { tail -n 3 $(CHECKS_DIR)/utilization.log; exit 1; }
	tail -n 1 $(CHECKS_DIR)/utilization.log

check-clock-layers:
	mkdir -p $(CHECKS_DIR)
	DEF=$(ROUTED_DEF) $(CHECK_TCL) scripts/check_clock_layers.tcl > $(CHECKS_DIR)/clock_layers.log 2>&1 \
	  || { tail -n 12 $(CHECKS_DIR)/clock_layers.log; exit 1; }
	tail -n 1 $(CHECKS_DIR)/clock_layers.log

check-reserved-tracks:
	mkdir -p $(CHECKS_DIR)
	DEF=$(ROUTED_DEF) $(CHECK_TCL) scripts/check_reserved_tracks.tcl > $(CHECKS_DIR)/reserved_tracks.log 2>&1 \
	  || { tail -n 12 $(CHECKS_DIR)/reserved_tracks.log; exit 1; }
	tail -n 1 $(CHECKS_DIR)/reserved_tracks.log

# Spare cells against the plan of the level's flow. The settings are read from
# the level's flow settings unless given on the command line.
SPARE_PLAN ?= $(BUILD)/flow/spares.txt
flow_setting = $(shell $(MAKE) -s -f $(FLOW_CONFIG) --eval 'print-%: ; @echo $$($$*)' print-$(1))
SPARE_CELLS ?= $(call flow_setting,SPARE_CELLS)
SPARE_TIE ?= $(call flow_setting,SPARE_TIE)
SPARE_CLUSTERS ?= $(call flow_setting,SPARE_CLUSTERS)
SPARE_REACH ?= $(call flow_setting,SPARE_REACH)
SPARE_SPREAD ?= $(call flow_setting,SPARE_SPREAD)
SPARE_LEFS = $(FLOW_LEFS) $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

SPARE_CHECK = CHECK_LEFS="$(SPARE_LEFS)" SPARE_PLAN=$(SPARE_PLAN) SCAN_CHAINS=$(SCAN_CHAINS) \
  SPARE_CELLS="$(SPARE_CELLS)" SPARE_TIE="$(SPARE_TIE)" SPARE_CLUSTERS="$(SPARE_CLUSTERS)" SPARE_REACH="$(SPARE_REACH)" SPARE_SPREAD="$(SPARE_SPREAD)" \
  $(CHECK_TCL) scripts/check_spares.tcl

check-spares:
	mkdir -p $(CHECKS_DIR)
	DEF=$(ROUTED_DEF) $(SPARE_CHECK) > $(CHECKS_DIR)/spares.log 2>&1 \
	  || { awk '/^fault/ && n++ < 30' $(CHECKS_DIR)/spares.log; tail -n 1 $(CHECKS_DIR)/spares.log; exit 1; }
	tail -n 1 $(CHECKS_DIR)/spares.log

# The check must fail on a copy of the layout with one spare moved and one
# spare input open, and name both faults. When the plan lists used spares, an
# input of one of them is moved to its tie net as well, and named as a third.
check-spares-fault:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spare_fault.py $(ROUTED_DEF) $(SPARE_PLAN) $(CHECKS_DIR)/spare_fault.def $(CHECKS_DIR)/spare_fault.txt \
	  $(SPARE_LEFS)
	if DEF=$(CHECKS_DIR)/spare_fault.def $(SPARE_CHECK) > $(CHECKS_DIR)/spares_fault.log 2>&1; then \
	  echo "spare fault: FAIL, the check passed the faulty layout"; exit 1; fi
	while read -r expected; do \
	  grep -q "^fault: $$expected" $(CHECKS_DIR)/spares_fault.log \
	    || { tail -n 3 $(CHECKS_DIR)/spares_fault.log; echo "spare fault: FAIL, no fault \"$$expected\""; exit 1; }; \
	done < $(CHECKS_DIR)/spare_fault.txt
	grep -F -f $(CHECKS_DIR)/spare_fault.txt $(CHECKS_DIR)/spares_fault.log
	tail -n 1 $(CHECKS_DIR)/spares_fault.log
	@echo "spare fault: PASS, the check failed the faulty layout"

# From X, and from two random states
reset-x:
	scripts/reset_x.sh $(CHECKS_DIR)/reset_x/rtl rtl 'x=$(POPPY_RUN)' \
	  'random1=$(POPPY_RUN) $(POPPY_RANDOM):1' 'random2=$(POPPY_RUN) $(POPPY_RANDOM):2'

reset-x-netlist:
	scripts/reset_x.sh $(CHECKS_DIR)/reset_x/netlist $(CHECK_NETLIST) 'x=$(POPPY_GATES)' \
	  'random1=$(POPPY_GATES) $(POPPY_RANDOM):1'

scan-shift:
	SCAN_SIM='$(POPPY_GATES)' scripts/scan_shift.sh $(CHECKS_DIR)/scan_shift $(SCAN_NETLIST) $(SCAN_CHAINS)

# Mutants that sign-off leaves undecided, proved by eqcheck against the
# synthesized netlist at every port after reset. bad.patch changes a port and
# must come out as not proved.
MUTANT_PROOF_DIR = $(realpath $(BUILD))/mutant-proof
MUTANT_PATCHES ?= $(filter-out %/bad.patch,$(wildcard tools/eqcheck/mutants/*.patch))
MUTANT_BUDGET ?= 900

.PHONY: mutant-proof
mutant-proof: synth
	mkdir -p $(CHECKS_DIR) $(MUTANT_PROOF_DIR)
	$(PYTHON) tools/eqcheck/mutant_proof.py --work $(MUTANT_PROOF_DIR) --netlist $(SYNTH_NETLIST) \
	  --stages $(SYNTH_DIR)/stages --threads $(THREADS) --budget $(MUTANT_BUDGET) \
	  $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) $(MUTANT_PATCHES) | tee $(CHECKS_DIR)/mutant_proof.log
