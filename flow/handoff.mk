# Hand-off views of the block for the chip

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_TOP := jce_top

# The views are made from the final layout that sign-off reads. Before routing,
# HANDOFF_LAYOUT can name the placed one (build/flow/placed) with
# HANDOFF_PARASITICS=placement, which gives all views but the GDS and the SPEF,
# and no model checks.
HANDOFF_LAYOUT ?= $(BUILD)/flow-eco/final
HANDOFF_DEF ?= $(HANDOFF_LAYOUT).def
HANDOFF_NETLIST ?= $(HANDOFF_LAYOUT).v
HANDOFF_GDS ?= $(HANDOFF_LAYOUT).gds
HANDOFF_CHAINS ?= $(BUILD)/flow/scan_chains.txt
HANDOFF_PARASITICS ?= spef

# Kit views
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
export HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef
export HANDOFF_RC_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules

# Cell libraries of one corner (SS, TT or FF) for every flavour the layout may use.
# The SRAMs have a typical view only, which serves every corner.
handoff_libs = $(foreach vt,R L SL,$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
    SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) \
  $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_LIBS_ss = $(call handoff_libs,SS)
HANDOFF_LIBS_tt = $(call handoff_libs,TT)
HANDOFF_LIBS_ff = $(call handoff_libs,FF)

HANDOFF_CORNERS := ss tt ff
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(HANDOFF_TOP).gds $(HANDOFF_DIR)/$(HANDOFF_TOP).v \
  $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/$(HANDOFF_TOP)_reserved_tracks.txt $(HANDOFF_TIMING) $(HANDOFF_SPEFS) \
  $(HANDOFF_DIR)/jce_func.sdc $(HANDOFF_DIR)/jce_shift.sdc $(HANDOFF_DIR)/scan_chains.txt \
  $(HANDOFF_DIR)/$(HANDOFF_TOP)_spares.txt
HANDOFF_LOGS := $(HANDOFF_DIR)/views
HANDOFF_ZERO_SLEW_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/model_check_$(corner).txt)
HANDOFF_DRIVER_SLEW_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/model_check_$(corner)_slew.txt)
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/model_check_$(corner).txt \
  $(HANDOFF_LOGS)/model_check_$(corner)_slew.txt)

# One session of the router on a hand-off script, logged under views/
# $(call handoff_run,SCRIPT,LOG,VARIABLES)
handoff_run = mkdir -p $(HANDOFF_LOGS); \
  HANDOFF_DIR=$(HANDOFF_DIR) $(3) $(PNR_SCRIPT) flow/handoff/$(1).tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
    || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
  tail -n 1 $(HANDOFF_LOGS)/$(2).log

.PHONY: handoff handoff-trial handoff-clean

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@ls -l $(HANDOFF_VIEWS)
	@grep -h 'largest difference' $(HANDOFF_CHECKS)

# Copies
$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_TOP).v: $(HANDOFF_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# Spare cells as the flow fixed them, for a later metal-only ECO
$(HANDOFF_DIR)/$(HANDOFF_TOP)_spares.txt: $(SPARE_PLAN)
	mkdir -p $(@D)
	cp $< $@

# Constraints by mode, with the port budgets as plain numbers
$(HANDOFF_DIR)/jce_%.sdc: constraints/jce_%.sdc $(HANDOFF_DEF) $(HANDOFF_DIR)/$(HANDOFF_TOP)_ss.spef flow/handoff/constraints.tcl
	rm -f $@
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_SDC_SOURCE=$< HANDOFF_SDC_OUT=$@ HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_ss.spef \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_ss)" $(HANDOFF_EXTRACT) flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/constraints_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_LOGS)/constraints_$*.log; exit 1; }
	tail -n 1 $(HANDOFF_LOGS)/constraints_$*.log

# Scan chains as stitched, traced again in the final layout
$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_CHAINS) $(HANDOFF_DEF) flow/handoff/scan_chains.tcl
	rm -f $@
	$(call handoff_run,scan_chains,scan_chains,HANDOFF_CHAINS=$< HANDOFF_DEF=$(HANDOFF_DEF))

# Abstract, with the list of reserved tracks beside it
$(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/$(HANDOFF_TOP)_reserved_tracks.txt &: $(HANDOFF_DEF) flow/handoff/abstract.tcl
	rm -f $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/$(HANDOFF_TOP)_reserved_tracks.txt
	$(call handoff_run,abstract,abstract,HANDOFF_DEF=$<)

# Parasitics, one extraction for all corners. It runs in OpenROAD, whose
# extractor sign-off uses too. The router's own extraction differed from it by
# 13% or more in capacitance on a routed test layout of the kit.
HANDOFF_EXTRACT = openroad -exit -no_init -threads $(THREADS)

$(HANDOFF_SPEFS) &: $(HANDOFF_DEF) flow/handoff/parasitics.tcl
	rm -f $(HANDOFF_SPEFS)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$< HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LIBS="$(HANDOFF_LIBS_ss)" \
	  $(HANDOFF_EXTRACT) flow/handoff/parasitics.tcl > $(HANDOFF_LOGS)/parasitics.log 2>&1 \
	  || { rm -f $(HANDOFF_SPEFS); tail -n 20 $(HANDOFF_LOGS)/parasitics.log; exit 1; }
	tail -n 1 $(HANDOFF_LOGS)/parasitics.log

# Timing views take the functional constraints without their input drivers,
# which the model would otherwise count into every arc.
HANDOFF_VIEW_SDC := $(HANDOFF_LOGS)/jce_func_views.sdc

$(HANDOFF_VIEW_SDC): constraints/jce_func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# The model as written can be short of flat timing at an input (see
# timing_model.tcl), so each input check is raised to the flat margin measured
# in the same session wherever the model gives less.
$(HANDOFF_TIMING): $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_DEF) $(HANDOFF_VIEW_SDC) flow/handoff/timing_model.tcl \
    flow/handoff/port_groups.tcl flow/handoff/correct_model.py \
    $(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef)
	rm -f $@ $(HANDOFF_LOGS)/$(HANDOFF_TOP)_$*.raw.lib $(HANDOFF_LOGS)/model_margins_$*.txt
	$(call handoff_run,timing_model,timing_model_$*,HANDOFF_DEF=$< HANDOFF_SDC=$(HANDOFF_VIEW_SDC) \
	  HANDOFF_CORNER=$* HANDOFF_SPEF=$(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.spef) \
	  HANDOFF_RAW_MODEL=$(HANDOFF_LOGS)/$(HANDOFF_TOP)_$*.raw.lib HANDOFF_MARGINS=$(HANDOFF_LOGS)/model_margins_$*.txt)
	$(PYTHON) flow/handoff/correct_model.py --corner $* $(HANDOFF_LOGS)/$(HANDOFF_TOP)_$*.raw.lib \
	  $(HANDOFF_LOGS)/model_margins_$*.txt $@ $(HANDOFF_LOGS)/model_correction_$*.txt

$(HANDOFF_TIMING): export HANDOFF_LIBS = $(HANDOFF_LIBS_$*)

# Each model against flat timing of the block at its corner, by port group, in
# one session for the flat block and one for the model. A port may differ by
# 10 ps. The models of run 4 stayed within 5.1 ps, and the FF model checked at
# SS missed by 16 ps or more in every group. HANDOFF_CHECK_MODEL can name
# another model to see the check fail.
HANDOFF_MODEL_TOLERANCE ?= 10
HANDOFF_CHECK_MODEL ?= $(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.lib
handoff_check_inputs = $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef \
  $(HANDOFF_DIR)/$(HANDOFF_TOP).v $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_VIEW_SDC) flow/handoff/compare_model.tcl \
  flow/handoff/port_groups.tcl

$(HANDOFF_ZERO_SLEW_CHECKS): $(HANDOFF_LOGS)/model_check_%.txt: $(handoff_check_inputs)
	rm -f $@ $@.new $(@:.txt=)_flat.txt
	$(call handoff_run,compare_model,model_check_$*_flat,HANDOFF_COMPARE_SIDE=flat $(handoff_check_variables))
	$(call handoff_run,compare_model,model_check_$*,HANDOFF_COMPARE_SIDE=model $(handoff_check_variables))
	mv $@.new $@

# The corrected input checks are set from flat timing at zero input slew, so
# the second point puts a real transition on every functional input of both
# sides. It is the slew that the functional driving cell gives at the west and
# east inputs of the flat block, the largest over those ports, measured in a
# session of its own at each corner.
HANDOFF_TRANSITIONS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/input_transition_$(corner).txt)

$(HANDOFF_TRANSITIONS): $(HANDOFF_LOGS)/input_transition_%.txt: constraints/jce_func.sdc $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef \
    $(HANDOFF_DIR)/$(HANDOFF_TOP).v $(HANDOFF_VIEW_SDC) flow/handoff/compare_model.tcl flow/handoff/port_groups.tcl
	rm -f $@ $@.new
	$(call handoff_run,compare_model,input_transition_$*,HANDOFF_COMPARE_SIDE=transition HANDOFF_DRIVER_SDC=$< \
	  HANDOFF_INPUT_TRANSITION=$@.new $(handoff_check_variables))
	mv $@.new $@

$(HANDOFF_DRIVER_SLEW_CHECKS): $(HANDOFF_LOGS)/model_check_%_slew.txt: $(handoff_check_inputs) $(HANDOFF_LOGS)/input_transition_%.txt
	rm -f $@ $@.new $(@:.txt=)_flat.txt
	$(call handoff_run,compare_model,model_check_$*_slew_flat,HANDOFF_COMPARE_SIDE=flat \
	  HANDOFF_INPUT_TRANSITION=$(HANDOFF_LOGS)/input_transition_$*.txt $(handoff_check_variables))
	$(call handoff_run,compare_model,model_check_$*_slew,HANDOFF_COMPARE_SIDE=model $(handoff_check_variables))
	mv $@.new $@

handoff_check_variables = HANDOFF_CORNER=$* HANDOFF_MODEL=$(HANDOFF_CHECK_MODEL) HANDOFF_ABSTRACT=$(HANDOFF_DIR)/$(HANDOFF_TOP).lef \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_TOP).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.spef \
  HANDOFF_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
  HANDOFF_COMPARE_STEM=$(@:.txt=) HANDOFF_COMPARE_REPORT=$@.new

$(HANDOFF_CHECKS) $(HANDOFF_TRANSITIONS): export HANDOFF_LIBS = $(HANDOFF_LIBS_$*)

# The abstract in a small chip-level layout: one net must cross the block on
# a reserved track of each layer, with no router violations
HANDOFF_TRIAL_DIR := $(HANDOFF_DIR)/trial

handoff-trial: $(HANDOFF_DIR)/$(HANDOFF_TOP).lef
	mkdir -p $(HANDOFF_TRIAL_DIR)
	$(call handoff_run,route_trial,route_trial_M6,HANDOFF_ABSTRACT=$< HANDOFF_TRIAL_LAYER=M6 HANDOFF_TRIAL_DIR=$(HANDOFF_TRIAL_DIR))
	$(call handoff_run,route_trial,route_trial_M7,HANDOFF_ABSTRACT=$< HANDOFF_TRIAL_LAYER=M7 HANDOFF_TRIAL_DIR=$(HANDOFF_TRIAL_DIR))

handoff-clean:
	rm -rf $(HANDOFF_DIR)
