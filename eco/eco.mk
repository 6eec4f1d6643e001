# Release 1.1: the DIR_MASK change as an ECO on release 1.0's routed top.
# The RTL, bench and specification change is a patch on a copy of rtl/, tb/
# and doc/, synthesized by the top's own synthesis script.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_RESULTS := $(ECO)/results
ECO_FINAL := $(ECO)/final
ECO_ORFS := $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/xcorr_top/config.mk RTL_DIR=$(PROJECT_DIR)/$(ECO_SRC) \
  $(call orfs_dirs,$(ECO_SYNTH))

.PHONY: eco-src eco-synth
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb doc design.json $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/dir_mask.patch

eco-synth: eco-src kit abstract-corr
	$(STAGE) $(ECO)/synth.stamp $(ECO_SRC)/rtl constraints/xcorr_top.func.sdc $(TOP_FLOW) flow/xcorr_top/synth.tcl \
	  $(CORR)/abstract $(KIT) -- \
	  sh -c '$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth && cp $(ECO_SYNTH)/results/1_2_yosys.v $(ECO_SYNTH)/results/1_synth.v'

# The change on release 1.0's routed top, then the frozen flow's repair
# rounds until one finds nothing to repair (at most four), the final
# database and the GDS. Nothing before the routed top is run again.
ECO_LAYOUT_ORFS := $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/xcorr_top/config.mk $(call orfs_dirs,$(ECO))

.PHONY: eco-layout
eco-layout: final-top
	$(STAGE) $(ECO)/layout.stamp $(TOP_RESULTS)/6_final.odb $(TOP_FLOW) $(CORR_RESULTS)/6_final.gds eco/dir_mask.tcl \
	  flow/xcorr_top/eco.tcl flow/lib/eco_round.tcl flow/lib/padding.tcl scripts/wire_check.tcl \
	  constraints/xcorr_top.func.sdc flow/lib/final.tcl -- \
	  sh -c 'rm -rf $(ECO_RESULTS) $(ECO)/logs $(ECO)/reports && mkdir -p $(ECO_RESULTS) $(ECO)/logs $(ECO)/reports && \
	    env PROJECT_DIR=$(PROJECT_DIR) ECO_IN=$(TOP_RESULTS)/6_final.odb ECO_OUT=$(ECO_RESULTS)/6_0_dir_mask.odb \
	      $(OPENROAD) eco/dir_mask.tcl > $(ECO)/logs/6_0_dir_mask.log 2>&1 || { tail -20 $(ECO)/logs/6_0_dir_mask.log; exit 1; }; \
	    in=$(ECO_RESULTS)/6_0_dir_mask.odb; \
	    for round in 1 2 3 4; do \
	      out=$(ECO_RESULTS)/6_$${round}_eco.odb; \
	      env PROJECT_DIR=$(PROJECT_DIR) ECO_IN=$$in ECO_OUT=$$out XCORR_TEST_FREE=1 \
	        $(OPENROAD) flow/xcorr_top/eco.tcl > $(ECO)/logs/6_$${round}_eco.log 2>&1 || exit 1; \
	      in=$$out; \
	      grep -q "^eco: nothing to repair" $(ECO)/logs/6_$${round}_eco.log && break; \
	    done; \
	    env INPUT=$$in RESULTS=$(ECO_RESULTS) REPORTS_DIR=$(PROJECT_DIR)/$(ECO)/reports \
	      EXTRA_LIBS="$(TOP_LIBS)" $(OPENROAD) flow/lib/final.tcl > $(ECO)/logs/6_final.log 2>&1 && \
	    $(ECO_LAYOUT_ORFS) do-gds'

# The final database, netlist, SPEF and GDS of release 1.1, with the layout
# script's nets that share a name with their driving cell renamed
# (eco/names.tcl).
ECO_FINAL_ORFS := $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/xcorr_top/config.mk WORK_HOME=$(PROJECT_DIR)/$(ECO) \
  RESULTS_DIR=$(PROJECT_DIR)/$(ECO_FINAL) LOG_DIR=$(PROJECT_DIR)/$(ECO)/final_logs \
  REPORTS_DIR=$(PROJECT_DIR)/$(ECO)/reports OBJECTS_DIR=$(PROJECT_DIR)/$(ECO)/objects

.PHONY: eco-final
eco-final: eco-layout
	$(STAGE) $(ECO)/final.stamp $(ECO_RESULTS)/6_final.odb eco/names.tcl flow/lib/final.tcl $(TOP_FLOW) -- \
	  sh -c 'rm -rf $(ECO_FINAL) $(ECO)/final_logs && mkdir -p $(ECO_FINAL) $(ECO)/final_logs && \
	    env ECO_IN=$(ECO_RESULTS)/6_final.odb ECO_OUT=$(ECO_FINAL)/6_5_names.odb \
	      $(OPENROAD) eco/names.tcl > $(ECO)/final_logs/6_5_names.log 2>&1 && \
	    env INPUT=$(ECO_FINAL)/6_5_names.odb RESULTS=$(ECO_FINAL) REPORTS_DIR=$(PROJECT_DIR)/$(ECO)/reports \
	      EXTRA_LIBS="$(TOP_LIBS)" $(OPENROAD) flow/lib/final.tcl > $(ECO)/final_logs/6_final.log 2>&1 && \
	    $(ECO_FINAL_ORFS) do-gds'

# own checks on the ECO, beside release 1.0's in make signoff
ECO_FLAT := FLAT_OUT=build/flat/eco FLAT_TOP_ODB=$(ECO_FINAL)/6_final.odb FLAT_TOP_SPEF=$(ECO_FINAL)/6_final.spef
ECO_SIGNOFF_STEPS := \
  "$(MAKE) --no-print-directory scan-shift-top SCAN=build/scan/eco SCAN_TOP_DB=$(ECO_FINAL)/6_final.odb" \
  "$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)" \
  "$(MAKE) --no-print-directory layout-figures $(ECO_FLAT)" \
  "scripts/xcheck.sh $(ECO_SRC)" \
  "scripts/register_depth.py $(ECO_SYNTH)/results/1_synth.v" \
  "scripts/register_depth.py $(ECO_FINAL)/6_final.v" \
  "scripts/bank_registers.py $(ECO_FINAL)/6_final.v" \
  "env ODB=$(ECO_FINAL)/6_final.odb $(OPENROAD) scripts/scan_hops.tcl" \
  "$(MAKE) --no-print-directory check-floorplan-eco"

.PHONY: check-floorplan-eco
check-floorplan-eco:
	env BLOCK=xcorr_top ODB=$(ECO_FINAL)/6_final.odb CONFIG=flow/xcorr_top/config.mk \
	  EXTRA_LIBS="$(TOP_LIBS)" PROJECT_DIR=$(PROJECT_DIR) $(OPENROAD) $(CHECK_FLOORPLAN)

# Release 1.1 views from the ECO's database. Its pins and outline are
# frozen, so its pin order must equal release 1.0's committed one and its
# LEF the one built from release 1.0's database.
HANDOFF_ECO := build/handoff-1.1
.PHONY: handoff-eco handoff-eco-test
handoff-eco:
	$(MAKE) --no-print-directory handoff-lef
	$(MAKE) --no-print-directory handoff-gds handoff-lef handoff-netlist handoff-spef handoff-lib handoff-sdc handoff-partition \
	  HANDOFF=$(HANDOFF_ECO) HANDOFF_TOP_ODB=$(ECO_FINAL)/6_final.odb HANDOFF_TOP_GDS=$(ECO_FINAL)/6_final.gds
	env ODB=$(ECO_FINAL)/6_final.odb OUT=$(HANDOFF_ECO)/pin_order.csv $(HANDOFF_OPENROAD) scripts/pin_order.tcl \
	  > $(HANDOFF_ECO)/pin_order.log 2>&1 || { tail -5 $(HANDOFF_ECO)/pin_order.log; exit 1; }
	scripts/handoff/same_view.py doc/pin_order.csv $(HANDOFF_ECO)/pin_order.csv --what "pin order"
	scripts/handoff/same_view.py $(HANDOFF)/lef/xcorr_top.lef $(HANDOFF_ECO)/lef/xcorr_top.lef --what LEF
	$(MAKE) --no-print-directory handoff-notes HANDOFF=$(HANDOFF_ECO)

# The comparison must stop on a pin order with two pins swapped.
handoff-eco-test:
	mkdir -p $(HANDOFF_TEST)
	awk -f tests/cases/pin_order_swap.awk doc/pin_order.csv > $(HANDOFF_TEST)/pin_order_swapped.csv
	! scripts/handoff/same_view.py doc/pin_order.csv $(HANDOFF_TEST)/pin_order_swapped.csv --what "pin order" \
	  > $(HANDOFF_TEST)/pin_order.log
	cat $(HANDOFF_TEST)/pin_order.log
	grep -q "^same view: pin order line .*: FAIL" $(HANDOFF_TEST)/pin_order.log
	@echo "the release 1.1 view comparison stops on its bad input as it must"

# the ECO's layout with every cell that release 1.0 did not have marked
.PHONY: pictures-eco
pictures-eco: eco-final
	openroad -python -exit scripts/layout_picture.py $(ECO_FINAL)/6_final.odb runs/xcorr_top_eco.png 800 $(TOP_RESULTS)/6_final.odb
