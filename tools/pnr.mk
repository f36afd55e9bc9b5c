# Place and route with laypnr, which runs the OpenROAD flow scripts in place of openroad

PNR_EXE := $(shell command -v laypnr)
PNR_THREADS := 8

# Settings of laypnr's own that the flow's hooks source
export ROUTER_TRUNK_TCL := $(abspath tools/pnr_trunks.tcl)

# One laypnr session on a script of the flow
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)

# The stock flow, driven by flow/config.mk. The synthesized netlist and SDC are
# copied in as 1_2_yosys.v and 1_2_yosys.sdc, and -o keeps make from running
# the flow's own synthesis over them.
PNR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc
