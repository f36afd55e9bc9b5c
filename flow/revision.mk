# jce2_rev: the REVISION register as a metal-only change on jce2's routed
# database. jce2's RTL, bench and flow stay as they are;
# the change is a patch on copies of them and a script on the base database.

REV_BASE := build/jce2
REV_BASE_RESULTS := $(REV_BASE)/flow-eco/results/asap7/jce/base
REV_SOURCES := build/jce2_rev/src
REV_PATCHES := $(sort $(wildcard eco/revision_*.patch))
REV_WORK := build/jce2_rev/flow-rev
REV_RESULTS := $(REV_WORK)/results/asap7/jce/base
REV_SCRIPTS := flow/eco_revision.tcl flow/eco_revision_route.tcl flow/eco_revision_write.tcl \
  flow/eco_revision_shapes.tcl flow/eco_revision_splice.py

.PHONY: base eco-sources revision

ifeq ($(LEVEL),jce2_rev)

# What make signoff builds and checks at this level. The spare list
# (SPARE_PLAN, in the flow folder) is jce2's with the used spares marked.
FINAL_LAYOUT := $(REV_WORK)/final
LAYOUT_STEPS := base eco-sources synth revision
RELEASE_COMPARE := release-compare revision-paths eco-picture
EARLY_STEP := synth
EARLY_INPUT := $(SYNTH_NETLIST)

# jce2's release layout, built in jce2's own folder by jce2's own steps
base:
	$(MAKE) LEVEL=jce2 synth
	$(MAKE) LEVEL=jce2 final
	$(MAKE) LEVEL=jce2 eco

# The patched copies of the RTL and the testbench
eco-sources:
	@$(call keyed,$(REV_SOURCES),$(sort $(wildcard rtl/*.sv tb/*.sv)) $(REV_PATCHES),\
	  rm -rf $(REV_SOURCES); mkdir -p $(REV_SOURCES); \
	  cp -r rtl tb $(REV_SOURCES)/; \
	  for patch in $(REV_PATCHES); do patch -d $(REV_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch; done; \
	  echo "eco-sources: $(REV_SOURCES) patched with $(REV_PATCHES)")

synth sim sim-4state bench reset-x: eco-sources

# The gate change, its route on M1 to M4 and its final views
revision:
	@test -e $(REV_BASE_RESULTS)/6_final.odb || { echo "no base database, make base comes first"; exit 1; }
	@$(call keyed,$(REV_WORK)/stamp,$(REV_BASE_RESULTS)/6_final.odb $(REV_BASE)/flow/spares.txt \
	  $(REV_SCRIPTS) tools/pnr.mk flow/revision.mk,\
	  $(MAKE) revision-run)

.PHONY: revision-run
revision-run:
	rm -rf $(REV_WORK)/results $(REV_WORK)/logs $(REV_WORK)/objects $(REV_WORK)/reports
	mkdir -p $(REV_RESULTS) $(REV_WORK)/logs/asap7/jce/base
	REV_DB=$(REV_BASE_RESULTS)/6_final.odb REV_PLAN=$(REV_BASE)/flow/spares.txt REV_WORK=$(REV_WORK) \
	  $(PNR_SCRIPT) flow/eco_revision.tcl > $(REV_WORK)/edit.log 2>&1 \
	  || { tail -n 20 $(REV_WORK)/edit.log; exit 1; }
	grep '^revision:' $(REV_WORK)/edit.log
	rm -f $(REV_WORK)/keep_outs.txt
	for round in 1 2 3; do \
	  REV_LEFS="$(SPARE_LEFS)" REV_WORK=$(REV_WORK) \
	    $(PNR_SCRIPT) flow/eco_revision_route.tcl > $(REV_WORK)/route_$$round.log 2>&1 \
	    || { tail -n 20 $(REV_WORK)/route_$$round.log; exit 1; }; \
	  grep '^revision route:' $(REV_WORK)/route_$$round.log; \
	  $(PYTHON) flow/eco_revision_splice.py $(REV_WORK)/patched.def $(REV_WORK)/routed_changed.def \
	    $(REV_WORK)/changed_nets.txt $(REV_WORK)/kept_nets.txt $(REV_RESULTS)/6_final.def; \
	  status=0; \
	  REV_LEFS="$(SPARE_LEFS)" REV_WORK=$(REV_WORK) REV_RESULTS=$(REV_RESULTS) \
	    $(PNR_SCRIPT) flow/eco_revision_write.tcl > $(REV_WORK)/write_$$round.log 2>&1 || status=$$?; \
	  grep '^revision views:' $(REV_WORK)/write_$$round.log || true; \
	  cp $(REV_WORK)/region_drc.rpt $(REV_WORK)/region_drc_$$round.rpt 2>/dev/null || true; \
	  if [ $$status = 0 ]; then break; fi; \
	  if [ $$status != 2 ] || [ $$round = 3 ]; then tail -n 20 $(REV_WORK)/write_$$round.log; exit 1; fi; \
	done
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(REV_WORK)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) do-gds
	cp $(REV_RESULTS)/6_final.def $(REV_WORK)/final.def
	cp $(REV_RESULTS)/6_final.v $(REV_WORK)/final.v
	cp $(REV_RESULTS)/6_final.gds $(REV_WORK)/final.gds
	cp $(REV_RESULTS)/6_final.odb $(REV_WORK)/final.odb

# The changed region alone: the used spares, the touched registers and the
# wires of the changed nets
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(FINAL_LAYOUT).def \
	  PICTURE_AREA="$$(cat $(REV_WORK)/region.txt)" \
	  PICTURE_NETS="$$(cat $(REV_WORK)/changed_nets.txt)" \
	  PICTURE_CELLS="$$(awk '$$1 == "used" { print $$2 }' $(SPARE_PLAN)) u_regs.acc_addr* u_regs.performed* u_regs.xrdata?0?*" \
	  PICTURE_PNG=$(REV_WORK)/eco_region.png openroad -exit -no_init scripts/picture.tcl \
	  > $(REV_WORK)/picture.log 2>&1 || { tail -n 20 $(REV_WORK)/picture.log; exit 1; }

# Slack into xrdata[0] at SS and FF, on jce2's layout and on the ECO layout,
# from each one's hand-off parasitics
.PHONY: revision-paths
revision-paths:
	mkdir -p $(CHECKS_DIR)/revision_paths
	@for layout in base eco; do for corner in ss ff; do \
	  case $$layout in base) dir=$(REV_BASE)/handoff; def=$(REV_BASE)/flow-eco/final.def;; \
	    eco) dir=$(HANDOFF_DIR); def=$(FINAL_LAYOUT).def;; esac; \
	  case $$corner in ss) libs="$(HANDOFF_LIBS_ss)";; ff) libs="$(HANDOFF_LIBS_ff)";; esac; \
	  log=$(CHECKS_DIR)/revision_paths/$${layout}_$$corner.log; \
	  TIMING_LEFS="$(HANDOFF_LEFS)" TIMING_LIBS="$$libs" TIMING_DEF=$$def TIMING_SPEF=$$dir/$(HANDOFF_TOP)_$$corner.spef \
	    TIMING_SDC=constraints/jce_func.sdc TIMING_CORNER=$$corner TIMING_NAME=$$layout \
	    openroad -no_init -no_splash -exit -threads 4 scripts/revision_paths.tcl > $$log 2>&1 \
	    || { tail -n 5 $$log; exit 1; }; \
	  grep '^revision paths:' $$log; \
	done; done

# The revision's views against jce2's, built from the base in jce2's folder
.PHONY: release-compare
release-compare:
	$(MAKE) LEVEL=jce2 handoff
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/compare_release.py $(REV_BASE)/handoff $(HANDOFF_DIR) $(HANDOFF_MODEL_TOLERANCE) \
	  | tee $(CHECKS_DIR)/release_compare.log

endif
