# Synthesis, equivalence and simulation with gatesyn, eqcheck and poppy

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/jce_top.v
SYNTH_SDC := $(SYNTH_DIR)/jce_top.sdc
EQ_DIR := $(BUILD)/eq
FOUR_STATE_DIR := $(BUILD)/sim-poppy

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram_256x64.lib

.PHONY: synth eq sim-4state

synth:
	@$(call keyed,$(SYNTH_DIR),$(RTL) $(DESIGN_JSON) constraints/jce_func.sdc tools/synth.tcl tools/synth.mk,\
	  echo "synthesis: $(SYNTH_DIR)/synth.log"; \
	  SYNTH_DEFINES="$(DEFINES)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(JCE_SDC_HELPER) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  if grep -E 'SDC-002' $(SYNTH_DIR)/synth.log; then exit 1; fi; \
	  grep -E 'FLOW-04[012]' $(SYNTH_DIR)/synth.log)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in
# the resolved build folder with its inputs in in/.
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_REAL = $(realpath $(BUILD))/eq

eq:
	@$(call keyed,$(EQ_DIR),$(EQ_NETLIST) $(RTL) $(DESIGN_JSON) $(SYNTH_DIR)/stages tools/eqcheck tools/synth.mk,\
	  $(MAKE) eq-run)

.PHONY: eq-run
eq-run:
	rm -rf $(EQ_REAL)/in
	mkdir -p $(EQ_REAL)/in
	gatesyn ref --top jce_top $(addprefix -D,$(DEFINES)) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --threads $(THREADS) -o $(EQ_REAL)/in/ref.v $(RTL) > $(EQ_REAL)/ref.log 2>&1
	$(PYTHON) tools/eqcheck/drop_port.py scan_out $(EQ_NETLIST) $(EQ_REAL)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/in/stages
	$(PYTHON) tools/eqcheck/job.py --threads $(THREADS) --budget 1800 \
	  $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) > $(EQ_REAL)/job.yaml
	cd $(EQ_REAL) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 40 eqcheck.log; exit 1; }
	tail -n 5 $(EQ_REAL)/eqcheck.log

# The testbench in the four-state simulator
sim-4state:
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(BENCH) $(MODELS) $(RTL) > $(FOUR_STATE_DIR)/files.f
	poppy sim -f $(FOUR_STATE_DIR)/files.f $(addprefix -D,$(DEFINES)) --top jce_tb +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) \
	  | tee $(FOUR_STATE_DIR)/$(TEST).log
	$(PYTHON) scripts/bench_verdict.py $(FOUR_STATE_DIR)/$(TEST).log
