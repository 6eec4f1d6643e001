PROJECT_DIR := $(CURDIR)
BUILD := build/flow
THREADS ?= 8

include flow/sources.mk

STAGE := flow/lib/stage.sh
ORFS := $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(THREADS) PROJECT_DIR=$(PROJECT_DIR)
orfs_dirs = WORK_HOME=$(PROJECT_DIR)/$(1) RESULTS_DIR=$(PROJECT_DIR)/$(1)/results \
  LOG_DIR=$(PROJECT_DIR)/$(1)/logs REPORTS_DIR=$(PROJECT_DIR)/$(1)/reports OBJECTS_DIR=$(PROJECT_DIR)/$(1)/objects
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

CORR := $(BUILD)/xcorr_corr
CORR_RESULTS := $(CORR)/results
CORR_FLOW := flow/xcorr_corr/config.mk flow/sources.mk
CORR_ORFS := $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/xcorr_corr/config.mk $(call orfs_dirs,$(CORR))

TOP := $(BUILD)/xcorr_top
TOP_RESULTS := $(TOP)/results
TOP_FLOW := flow/xcorr_top/config.mk flow/sources.mk
TOP_ORFS := $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/xcorr_top/config.mk $(call orfs_dirs,$(TOP))

KIT := $(BUILD)/kit
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

.PHONY: all kit synth-corr floorplan-corr gplace-corr place-corr cts-corr abstract-corr route-corr final-corr extract-corr \
	synth-top floorplan-top place-top cts-top route-top fill-top final-top extract-top ci-corr check-floorplan-corr \
	check-floorplan-top check-floorplan-test guards-test ci lags-trial images signoff

all: place-corr place-top

# run-time copies of the SRAM views
kit:
	$(STAGE) $(KIT)/views.stamp flow/lib/sram_views.sh $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef -- \
	  flow/lib/sram_views.sh $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef $(KIT)

# The flow stops on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply: guards ODB,DESIGN,LIBS,DIR
TOP_LIBS := $(KIT)/$(SRAM).lib $(CORR)/abstract/xcorr_corr_slow.lib
define guards
	mkdir -p $(4)
	env ODB=$(1) SDC=constraints/$(2).func.sdc EXTRA_LIBS="$(3)" REPORT=$(4)/func.txt GUARD_LAYOUT=1 \
	  $(OPENROAD) flow/lib/guards.tcl > $(4)/func.log 2>&1 || { grep GUARD $(4)/func.log; exit 1; }
	env ODB=$(1) SDC=constraints/$(2).shift.sdc EXTRA_LIBS="$(3)" REPORT=$(4)/shift.txt \
	  $(OPENROAD) flow/lib/guards.tcl > $(4)/shift.log 2>&1 || { grep GUARD $(4)/shift.log; exit 1; }
	@echo "guards passed on $(1)"
endef

# partition
synth-corr:
	$(STAGE) $(CORR)/synth.stamp $(CORR_RTL) constraints/xcorr_corr.func.sdc $(CORR_FLOW) -- \
	  sh -c '$(CORR_ORFS) do-yosys-canonicalize do-yosys do-1_synth && cp $(CORR_RESULTS)/1_2_yosys.v $(CORR_RESULTS)/1_synth.v'

floorplan-corr: synth-corr
	$(STAGE) $(CORR)/floorplan.stamp $(CORR_RESULTS)/1_synth.odb $(CORR_RESULTS)/1_synth.sdc $(CORR_FLOW) \
	  flow/xcorr_corr/floorplan.tcl flow/xcorr_corr/pins.tcl flow/xcorr_corr/pdn.tcl flow/lib/scan_replace.tcl -- \
	  $(CORR_ORFS) do-floorplan

CORR_PLACE_FLOW := flow/xcorr_corr/scan.tcl flow/lib/scan.tcl flow/lib/padding.tcl flow/lib/supplies.tcl

# global placement alone, for CI
gplace-corr: floorplan-corr
	$(STAGE) $(CORR)/gplace.stamp $(CORR_RESULTS)/2_floorplan.odb $(CORR_RESULTS)/2_floorplan.sdc $(CORR_FLOW) \
	  $(CORR_PLACE_FLOW) -- \
	  $(CORR_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci-corr: gplace-corr
	$(call guards,$(CORR_RESULTS)/3_3_place_gp.odb,xcorr_corr,,$(CORR)/ci)

place-corr: floorplan-corr
	$(STAGE) $(CORR)/place.stamp $(CORR_RESULTS)/2_floorplan.odb $(CORR_RESULTS)/2_floorplan.sdc $(CORR_FLOW) \
	  $(CORR_PLACE_FLOW) -- \
	  $(CORR_ORFS) do-place
	$(call guards,$(CORR_RESULTS)/3_place.odb,xcorr_corr,,$(CORR)/guards)
	$(STAGE) $(CORR)/place_report.stamp $(CORR_RESULTS)/3_place.odb flow/lib/report_place.tcl -- \
	  env ODB=$(CORR_RESULTS)/3_place.odb SDC=constraints/xcorr_corr.func.sdc XCORR_TEST_FREE=1 ROUTING_LAYERS=met1-met4 \
	  REPORT=$(CORR)/place.rpt $(OPENROAD) flow/lib/report_place.tcl

cts-corr: place-corr
	$(STAGE) $(CORR)/cts.stamp $(CORR_RESULTS)/3_place.odb $(CORR_RESULTS)/3_place.sdc $(CORR_FLOW) \
	  flow/xcorr_corr/clock.tcl flow/lib/padding.tcl -- \
	  $(CORR_ORFS) do-cts

route-corr: cts-corr
	$(STAGE) $(CORR)/route.stamp $(CORR_RESULTS)/4_cts.odb $(CORR_RESULTS)/4_cts.sdc $(CORR_FLOW) \
	  flow/xcorr_corr/route.tcl flow/lib/padding.tcl -- \
	  $(CORR_ORFS) do-route

final-corr: route-corr
	$(STAGE) $(CORR)/final.stamp $(CORR_RESULTS)/5_route.odb $(CORR_RESULTS)/5_route.sdc $(CORR_FLOW) -- \
	  $(CORR_ORFS) do-finish do-gds

# Parasitics of a routed level, one session a corner: slow with the PDK's
# max deck, typical with nom and fast with min.
EXTRACT_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
EXTRACT_INPUTS := flow/lib/extract.tcl $(EXTRACT_RULES).max.calibre $(EXTRACT_RULES).nom.calibre \
  $(EXTRACT_RULES).min.calibre $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
define extract
rm -f $(foreach corner,slow typical fast,$(1)/6_final_$(corner).spef); mkdir -p $(2); \
for corner in slow typical fast; do \
  env ODB=$(1)/6_final.odb CORNER=$$corner OUT=$(1)/6_final_$$corner.spef \
    $(OPENROAD) flow/lib/extract.tcl > $(2)/6_extract_$$corner.log 2>&1 || { tail -5 $(2)/6_extract_$$corner.log; exit 1; }; \
done
endef

extract-corr: final-corr
	$(STAGE) $(CORR)/extract.stamp $(CORR_RESULTS)/6_final.odb $(EXTRACT_INPUTS) -- \
	  sh -c '$(call extract,$(CORR_RESULTS),$(CORR)/logs)'

# one session a corner, each with only its own Liberty and parasitics loaded
abstract-corr: extract-corr
	$(STAGE) $(CORR)/abstract.stamp $(CORR_RESULTS)/6_final.odb $(foreach corner,slow typical fast,$(CORR_RESULTS)/6_final_$(corner).spef) \
	  constraints/xcorr_corr.func.sdc flow/lib/abstract.tcl flow/lib/antenna_lef.sh -- \
	  $(MAKE) --no-print-directory abstract-corr-views

.PHONY: abstract-corr-views
abstract-corr-views:
	rm -rf $(CORR)/abstract && mkdir -p $(CORR)/abstract
	for corner in slow typical fast; do \
	  env ODB=$(CORR_RESULTS)/6_final.odb SPEF=$(CORR_RESULTS)/6_final_$$corner.spef SDC=constraints/xcorr_corr.func.sdc \
	    CORNER=$$corner OUT=$(CORR)/abstract XCORR_ABSTRACT=1 XCORR_TEST_FREE=1 \
	    $(OPENROAD) flow/lib/abstract.tcl > $(CORR)/abstract/$$corner.log 2>&1 || exit 1; \
	done
	flow/lib/antenna_lef.sh $(CORR)/abstract/xcorr_corr.lef

# top
synth-top: kit abstract-corr
	$(STAGE) $(TOP)/synth.stamp $(TOP_RTL) constraints/xcorr_top.func.sdc $(TOP_FLOW) flow/xcorr_top/synth.tcl $(CORR)/abstract $(KIT) -- \
	  sh -c '$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v'

floorplan-top: synth-top
	$(STAGE) $(TOP)/floorplan.stamp $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOW) \
	  flow/xcorr_top/floorplan.tcl flow/xcorr_top/pins.tcl flow/xcorr_top/macros.tcl flow/xcorr_top/pdn.tcl \
	  flow/lib/scan_replace.tcl flow/lib/tapcell.tcl -- \
	  $(TOP_ORFS) do-floorplan

place-top: floorplan-top
	$(STAGE) $(TOP)/place.stamp $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_FLOW) \
	  flow/xcorr_top/scan.tcl flow/xcorr_top/scan_order.tcl flow/xcorr_top/beside.tcl flow/lib/scan.tcl flow/lib/padding.tcl flow/lib/supplies.tcl -- \
	  $(TOP_ORFS) do-place
	$(call guards,$(TOP_RESULTS)/3_place.odb,xcorr_top,$(TOP_LIBS),$(TOP)/guards)
	$(STAGE) $(TOP)/place_report.stamp $(TOP_RESULTS)/3_place.odb flow/lib/report_place.tcl -- \
	  env ODB=$(TOP_RESULTS)/3_place.odb SDC=constraints/xcorr_top.func.sdc XCORR_TEST_FREE=1 ROUTING_LAYERS=met1-met5 \
	  EXTRA_LIBS="$(KIT)/$(SRAM).lib" ABSTRACT=$(CORR)/abstract \
	  REPORT=$(TOP)/place.rpt $(OPENROAD) flow/lib/report_place.tcl

cts-top: place-top
	$(STAGE) $(TOP)/cts.stamp $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_FLOW) \
	  flow/xcorr_top/clock_prepare.tcl flow/xcorr_top/clock.tcl flow/xcorr_top/clock_split.tcl flow/xcorr_top/clock_balance.tcl \
	  flow/xcorr_top/scan_leaves.tcl flow/lib/scan.tcl flow/lib/padding.tcl -- \
	  $(TOP_ORFS) do-cts

route-top: cts-top
	$(STAGE) $(TOP)/route.stamp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_FLOW) \
	  flow/xcorr_top/route.tcl flow/lib/padding.tcl -- \
	  $(TOP_ORFS) do-route

fill-top: route-top
	$(STAGE) $(TOP)/fill.stamp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_FLOW) -- \
	  $(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc

# Repair rounds on the routed top, each with parasitics extracted from the
# database it starts from, until a round finds nothing over a limit and no
# timing violation (at most eight; each after the first takes about five
# minutes), then the final database and GDS. A round's own edits are timed
# without extracted parasitics (a split clock net read 0.23 ns of false
# setup there), so the next round extracts them and mends what the last
# one left. The flow's final report stops on the
# outline's reserved obstructions, so flow/lib/final.tcl writes the results.
final-top: fill-top
	$(STAGE) $(TOP)/final.stamp $(TOP_RESULTS)/6_1_fill.odb $(TOP_FLOW) $(CORR_RESULTS)/6_final.gds \
	  flow/xcorr_top/eco.tcl flow/lib/eco_round.tcl flow/lib/padding.tcl scripts/wire_check.tcl \
	  constraints/xcorr_top.func.sdc flow/lib/final.tcl -- \
	  sh -c 'rm -f $(TOP_RESULTS)/6_*_eco.odb* $(TOP)/logs/6_*_eco.log; in=$(TOP_RESULTS)/6_1_fill.odb; \
	    for round in 1 2 3 4 5 6 7 8; do \
	      out=$(TOP_RESULTS)/6_$${round}_eco.odb; \
	      env PROJECT_DIR=$(PROJECT_DIR) ECO_IN=$$in ECO_OUT=$$out XCORR_TEST_FREE=1 \
	        $(OPENROAD) flow/xcorr_top/eco.tcl > $(TOP)/logs/6_$${round}_eco.log 2>&1 || exit 1; \
	      in=$$out; \
	      grep -q "^eco: nothing to repair" $(TOP)/logs/6_$${round}_eco.log && break; \
	    done; \
	    env INPUT=$$in RESULTS=$(TOP_RESULTS) REPORTS_DIR=$(PROJECT_DIR)/$(TOP)/reports \
	      EXTRA_LIBS="$(TOP_LIBS)" $(OPENROAD) flow/lib/final.tcl > $(TOP)/logs/6_final.log 2>&1 && \
	    $(TOP_ORFS) do-gds'

extract-top: final-top
	$(STAGE) $(TOP)/extract.stamp $(TOP_RESULTS)/6_final.odb $(EXTRACT_INPUTS) -- \
	  sh -c '$(call extract,$(TOP_RESULTS),$(TOP)/logs)'

# trial synthesis of the partition at each accepted lag count, on copies of rtl/
LAGS_TRIAL := 9 11 13
LAGS := $(BUILD)/lags

lags-trial:
	$(STAGE) $(LAGS)/trial.stamp $(CORR_RTL) constraints/xcorr_corr.func.sdc $(CORR_FLOW) flow/lib/cell_count.sh -- \
	  $(MAKE) --no-print-directory lags-trial-runs

.PHONY: lags-trial-runs
lags-trial-runs:
	for lags in $(LAGS_TRIAL); do \
	  rm -rf $(LAGS)/$$lags && mkdir -p $(LAGS)/$$lags/rtl && cp $(CORR_RTL) $(LAGS)/$$lags/rtl/ && \
	  sed -i 's/localparam int LAGS = [0-9]*;/localparam int LAGS = '$$lags';/' $(LAGS)/$$lags/rtl/xcorr_pkg.sv && \
	  grep -q "LAGS = $$lags;" $(LAGS)/$$lags/rtl/xcorr_pkg.sv || exit 1; \
	  ( $(CORR_ORFS) $(call orfs_dirs,$(LAGS)/$$lags) RTL_DIR=$(PROJECT_DIR)/$(LAGS)/$$lags \
	      do-yosys-canonicalize do-yosys > $(LAGS)/$$lags/synth.log 2>&1 ) & \
	done; \
	wait
	for lags in $(LAGS_TRIAL); do \
	  test -s $(LAGS)/$$lags/results/1_2_yosys.v || { echo "lags $$lags: no netlist"; exit 1; }; \
	  echo "lags $$lags"; flow/lib/cell_count.sh $(LAGS)/$$lags/results/1_2_yosys.v | sed 's/^/  /'; \
	done | tee $(LAGS)/counts.txt

# floorplan and scan targets, on the placed levels and their settings
CHECK_FLOORPLAN := scripts/check_floorplan.tcl

check-floorplan-corr: place-corr
	env BLOCK=xcorr_corr ODB=$(CORR_RESULTS)/3_place.odb CONFIG=flow/xcorr_corr/config.mk \
	  SYNTH_STAT=$(CORR)/reports/synth_stat.txt PROJECT_DIR=$(PROJECT_DIR) $(OPENROAD) $(CHECK_FLOORPLAN)

check-floorplan-top: place-top
	env BLOCK=xcorr_top ODB=$(TOP_RESULTS)/3_place.odb CONFIG=flow/xcorr_top/config.mk \
	  EXTRA_LIBS="$(TOP_LIBS)" PROJECT_DIR=$(PROJECT_DIR) $(OPENROAD) $(CHECK_FLOORPLAN)

# the partition's own settings with the outline at 70% and routing up to met5
check-floorplan-test: gplace-corr
	sed -e 's/^export XCORR_UTILIZATION = .*/export XCORR_UTILIZATION = 0.70/' \
	  -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = met5/' \
	  flow/xcorr_corr/config.mk > $(CORR)/check_floorplan_bad.mk
	! env BLOCK=xcorr_corr ODB=$(CORR_RESULTS)/3_3_place_gp.odb CONFIG=$(CORR)/check_floorplan_bad.mk \
	  SYNTH_STAT=$(CORR)/reports/synth_stat.txt PROJECT_DIR=$(PROJECT_DIR) \
	  $(OPENROAD) $(CHECK_FLOORPLAN) > $(CORR)/check_floorplan_bad.log 2>&1
	grep -q "FAIL flow routes up to met5, not met4" $(CORR)/check_floorplan_bad.log
	grep -q "FAIL outline set at 0.70" $(CORR)/check_floorplan_bad.log
	@echo "check_floorplan fails on the altered partition settings as it must"

# The guards must stop on a constraint that matches nothing.
guards-test: gplace-corr
	mkdir -p $(CORR)/guards_test
	! env ODB=$(CORR_RESULTS)/3_3_place_gp.odb SDC=tests/cases/guards_unmatched.sdc REPORT=$(CORR)/guards_test/func.txt \
	  $(OPENROAD) flow/lib/guards.tcl > $(CORR)/guards_test/func.log 2>&1
	grep -q "GUARD FAIL: get_ports smp_valid matches nothing" $(CORR)/guards_test/func.log
	@echo "the guards stop on tests/cases/guards_unmatched.sdc as they must"

# CI: the partition through global placement with its guards, the floorplan
# and scan check on it, and both checks on a bad input
ci: ci-corr check-floorplan-test guards-test
	env BLOCK=xcorr_corr ODB=$(CORR_RESULTS)/3_3_place_gp.odb CONFIG=flow/xcorr_corr/config.mk \
	  SYNTH_STAT=$(CORR)/reports/synth_stat.txt PROJECT_DIR=$(PROJECT_DIR) $(OPENROAD) $(CHECK_FLOORPLAN)

# labelled pictures of the routed levels for runs/
.PHONY: pictures
pictures: final-corr final-top
	openroad -python -exit scripts/layout_picture.py $(CORR_RESULTS)/6_final.odb runs/xcorr_corr_final.png 400
	openroad -python -exit scripts/layout_picture.py $(TOP_RESULTS)/6_final.odb runs/xcorr_top_final.png 800

# placement pictures for runs/
images: place-corr place-top
	openroad -python -exit flow/lib/picture.py $(CORR_RESULTS)/3_place.odb runs/xcorr_corr_place.png 480
	openroad -python -exit flow/lib/picture.py $(TOP_RESULTS)/3_place.odb runs/xcorr_top_place.png 720

# Sign-off of both levels from their final databases, then the project's
# own checks on the databases and their parasitics. Every step runs, and
# the target fails if any step failed.
SIGNOFF_STEPS := \
  "signoff run signoff/xcorr_corr.toml -j 4 --record" \
  "signoff run signoff/xcorr_top.toml -j 8 --record" \
  "$(MAKE) --no-print-directory scan-shift-corr" \
  "$(MAKE) --no-print-directory scan-shift-top" \
  "$(MAKE) --no-print-directory flat-timing" \
  "$(MAKE) --no-print-directory flat-timing-test" \
  "$(MAKE) --no-print-directory layout-figures" \
  "$(MAKE) --no-print-directory clock-tree" \
  "scripts/xcheck.sh" \
  "scripts/register_depth.py $(TOP_RESULTS)/1_synth.v" \
  "scripts/register_depth.py $(TOP_RESULTS)/6_final.v" \
  "scripts/bank_registers.py $(TOP_RESULTS)/6_final.v" \
  "env ODB=$(TOP_RESULTS)/6_final.odb $(OPENROAD) scripts/scan_hops.tcl" \
  "$(MAKE) --no-print-directory check-floorplan-final"

.PHONY: signoff check-floorplan-final
signoff: extract-corr extract-top
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "make signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "make signoff: every step passed"

check-floorplan-final:
	env BLOCK=xcorr_top ODB=$(TOP_RESULTS)/6_final.odb CONFIG=flow/xcorr_top/config.mk \
	  EXTRA_LIBS="$(TOP_LIBS)" PROJECT_DIR=$(PROJECT_DIR) $(OPENROAD) $(CHECK_FLOORPLAN)

# the project's own checks
include $(wildcard mk/*.mk)
