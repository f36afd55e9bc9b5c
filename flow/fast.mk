# The grade jce2_fast: jce2 with release 1.4's function at 855 ps, in jce2's
# outline. The RTL is rtl/ with the level's defines; the bench is a copy of
# tb/ with the revision run of eco/revision_tb.patch, so tb/ stays as it is.

ifeq ($(LEVEL),jce2_fast)

# The layout may hold SLVT cells, so every script that reads it loads their LEF
FLOW_LEFS += $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SPARE_LEFS = $(FLOW_LEFS)

FAST_SOURCES := $(BUILD)/src
FAST_PATCHES := eco/revision_tb.patch

.PHONY: bench-sources

bench-sources:
	@$(call keyed,$(FAST_SOURCES),$(sort $(wildcard tb/*.sv)) $(FAST_PATCHES),\
	  rm -rf $(FAST_SOURCES); mkdir -p $(FAST_SOURCES); \
	  cp -r tb $(FAST_SOURCES)/; \
	  for patch in $(FAST_PATCHES); do patch -d $(FAST_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch; done; \
	  echo "bench-sources: $(FAST_SOURCES) patched with $(FAST_PATCHES)")

sim sim-4state bench reset-x signoff: bench-sources

# The SRAMs' view is typical-only, so every path into and out of them keeps
# 80 ps at SS for their own slowing there
SRAM_SETUP_GOAL_PS := 80

# The chip swaps the grade for jce2, so its abstract, reserved tracks and
# model arcs must be jce2's. jce2's layout must be built first.
RELEASE_COMPARE := grade-compare

.PHONY: grade-compare
grade-compare:
	$(MAKE) LEVEL=jce2 handoff
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/compare_release.py --swap build/jce2/handoff $(HANDOFF_DIR) | tee $(CHECKS_DIR)/grade_compare.log

# Failing setup endpoints of the placed layout by class, at SS
.PHONY: timing-profile
timing-profile:
	mkdir -p $(FLOW_WORK)/profile
	PROFILE_LIBS="$(HANDOFF_LIBS_ss)" PROFILE_DB=$(FLOW_RESULTS)/3_place.odb PROFILE_SDC=$(FLOW_RESULTS)/3_place.sdc \
	  PROFILE_PARASITICS=flow/parasitics.tcl PLATFORM_DIR=$(FLOW_PLATFORM) PROFILE_OUT=$(FLOW_WORK)/profile \
	  $(PNR_SCRIPT) scripts/timing_profile.tcl > $(FLOW_WORK)/profile/profile.log 2>&1 \
	  || { tail -n 20 $(FLOW_WORK)/profile/profile.log; exit 1; }
	tail -n 1 $(FLOW_WORK)/profile/profile.log
	cat $(FLOW_WORK)/profile/profile.txt

endif
