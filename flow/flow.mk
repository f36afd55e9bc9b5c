# Layout: floorplan to GDS

FLOW_WORK ?= $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/jce/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/jce/base
# Always the level's own netlist: a make of the other level that calls this one
# exports its values, which a conditional assignment would keep
export FLOW_NETLIST = $(abspath $(SYNTH_NETLIST))
export FLOW_SDC = $(abspath $(SYNTH_SDC))
export SPARE_PLAN = $(abspath $(FLOW_WORK))/spares.txt

include tools/pnr.mk

FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_PLATFORM)/lef/fakeram_256x128.lef \
  $(FLOW_PLATFORM)/lef/fakeram_256x64.lef

.PHONY: place place-run picture spare-picture check-floorplan

PLACE_INPUTS = $(sort flow/config.mk $(FLOW_CONFIG)) flow/parasitics.tcl flow/rules.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/pdn.tcl flow/pdn_vias.tcl flow/bumps.tcl flow/pins.tcl flow/scan_stitch.tcl \
  flow/report_global_place.tcl flow/repair_place.tcl flow/report_place.tcl flow/register_vt.tcl flow/spares.tcl \
  flow/spares_fix.tcl

place:
	@$(call keyed,$(FLOW_WORK)/stamp,$(FLOW_NETLIST) $(FLOW_SDC) $(PLACE_INPUTS) tools/pnr.mk,\
	  $(MAKE) place-run || failed=1; $(MAKE) picture; test -z "$${failed:-}")

# The flow's own folders are cleared, so every stage runs on the new netlist
place-run:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) place
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/placed.odb

PICTURE_STAGE ?= placed
PICTURE_NAME ?= $(PICTURE_STAGE)
PICTURE_ONLY ?=

picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(FLOW_WORK)/$(PICTURE_STAGE).def \
	  PICTURE_ONLY='$(PICTURE_ONLY)' PICTURE_PNG=$(FLOW_WORK)/$(PICTURE_NAME).png openroad -exit -no_init scripts/picture.tcl \
	  > $(FLOW_WORK)/picture.log 2>&1 || { tail -n 20 $(FLOW_WORK)/picture.log; exit 1; }

# The routed layout with only the macros and the spare cells shown
spare-picture:
	$(MAKE) picture PICTURE_STAGE=final PICTURE_NAME=spares PICTURE_ONLY='spare_*'

# Holds the placed layout to the floorplan and scan targets
CHECK_DEF ?= $(FLOW_WORK)/placed.def
CHECK_CHAINS ?= $(FLOW_WORK)/scan_chains.txt

# West and east pin centres to hold the layout to, none unless the level sets them
CHECK_PIN_REFERENCE ?=

check-floorplan:
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_DEF=$(CHECK_DEF) CHECK_CHAINS=$(CHECK_CHAINS) \
	  CHECK_FLOW_CONFIG=$(FLOW_CONFIG) CHECK_PIN_REFERENCE=$(CHECK_PIN_REFERENCE) \
	  $(PNR_SCRIPT) scripts/check_floorplan.tcl

# From the placed database on, both corners are timed. Each stage reruns when
# its inputs change and saves its own database, so a later stage restarts from it.
ROUTE_FLOW = $(PNR_FLOW) CORNERS="slow fast"
STAGE_INPUTS = $(sort flow/config.mk $(FLOW_CONFIG)) flow/parasitics.tcl flow/rules.tcl flow/stage_report.tcl tools/pnr.mk \
  tools/pnr_trunks.tcl
export TREE_SDC = $(abspath $(FLOW_WORK))/tree.sdc

.PHONY: cts route-check route final

# The constraints after the tree are the functional ones with scan_en left free
$(TREE_SDC): $(FLOW_SDC)
	mkdir -p $(FLOW_WORK)
	test "$$(grep -cx 'set_case_analysis 0 \[get_ports scan_en\]' $<)" = 1 \
	  || { echo "$<: no single case analysis on scan_en to take out"; exit 1; }
	grep -vx 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@

cts: place $(TREE_SDC)
	@$(call keyed,$(FLOW_WORK)/stamp-cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc \
	  $(TREE_SDC) flow/cts_prepare.tcl flow/cts_repair.tcl flow/register_vt.tcl $(STAGE_INPUTS),$(ROUTE_FLOW) do-cts)

# Global route, with repair on its parasitics; judge overflow and timing here
route-check: cts
	@$(call keyed,$(FLOW_WORK)/stamp-grt,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
	  flow/global_route.tcl flow/clock_trunks.tcl flow/report_global_route.tcl flow/register_vt.tcl $(STAGE_INPUTS),\
	  $(ROUTE_FLOW) do-5_1_grt)

route: route-check
	@$(call keyed,$(FLOW_WORK)/stamp-route,$(FLOW_RESULTS)/5_1_grt.odb flow/detail_route.tcl flow/clock_trunks.tcl \
	  $(STAGE_INPUTS),\
	  $(ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, DEF, netlist and GDS for sign-off
final: route
	@$(call keyed,$(FLOW_WORK)/stamp-final,$(FLOW_RESULTS)/5_route.odb flow/report_final.tcl $(STAGE_INPUTS),\
	  $(ROUTE_FLOW) do-finish do-gds \
	  && cp $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/final.def \
	  && cp $(FLOW_RESULTS)/6_final.v $(FLOW_WORK)/final.v \
	  && cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/final.gds \
	  && $(MAKE) picture PICTURE_STAGE=final)
