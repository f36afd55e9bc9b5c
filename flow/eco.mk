# Clock trunk ECO on the final layout, written as a variant of its own

ECO_WORK ?= $(BUILD)/flow-eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/jce/base
ECO_DB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: eco

# Starts from the database of make final and leaves the cells as they are.
# The GDS comes from the flow's own merge step, run in the variant's folder.
# A stamp keeps a later level's make (jce2_rev's base) from writing the final
# views again under a reader.
eco:
	test -e $(ECO_DB) || { echo "$(ECO_DB): no final database, make final comes first"; exit 1; }
	@$(call keyed,$(ECO_WORK)/stamp,$(ECO_DB) flow/eco_clock_trunks.tcl flow/eco.mk $(STAGE_INPUTS),\
	  $(MAKE) eco-run)

.PHONY: eco-run
eco-run:
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/jce/base
	ECO_DB=$(abspath $(ECO_DB)) ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
	  $(PNR_SCRIPT) flow/eco_clock_trunks.tcl > $(ECO_WORK)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_WORK)/eco.log; exit 1; }
	grep '^Clock trunk ECO' $(ECO_WORK)/eco.log
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(ECO_WORK)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_WORK)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final.gds
