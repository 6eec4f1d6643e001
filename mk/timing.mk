# flat timing and layout figures across the top and its four partitions
FLAT := build/flat
FLAT_OUT ?= $(FLAT)/final
FLAT_TOP_NETLIST ?= $(FLAT_OUT)/xcorr_top.v
FLAT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FLAT_PARTITION_NETLIST ?= $(FLAT_OUT)/xcorr_corr.v
FLAT_PARTITION_ODB ?= $(CORR_RESULTS)/6_final.odb
FLAT_SRAM_LIB ?= $(KIT)/$(SRAM).lib
FLAT_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(if $(filter ss,$(2)),ss_100C_1v60,ff_n40C_1v95).lib
STA := sta -no_splash -exit

# parasitics by corner: ss with the max deck's, ff with the min deck's
FLAT_TOP_SPEF_SLOW ?= $(TOP_RESULTS)/6_final_slow.spef
FLAT_TOP_SPEF_FAST ?= $(TOP_RESULTS)/6_final_fast.spef
FLAT_PARTITION_SPEF_SLOW ?= $(CORR_RESULTS)/6_final_slow.spef
FLAT_PARTITION_SPEF_FAST ?= $(CORR_RESULTS)/6_final_fast.spef
FLAT_SPEF = $(if $(filter ss,$(2)),$(FLAT_$(1)_SPEF_SLOW),$(FLAT_$(1)_SPEF_FAST))

.PHONY: flat-timing layout-figures flat-timing-test

# flat_sta MODE,CORNER,SCRIPT,REPORT[,SDC,PARTITION_SPEF]
define flat_sta
env MODE=$(1) CORNER=$(2) SDC=$(or $(5),constraints/xcorr_top.$(1).sdc) CELL_LIB=$(FLAT_CELL_LIB) \
  SRAM_LIB=$(FLAT_SRAM_LIB) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call FLAT_SPEF,TOP,$(2)) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(or $(6),$(call FLAT_SPEF,PARTITION,$(2))) REPORT=$(4) \
  $(STA) $(3) > $(basename $(4)).log 2>&1
endef

# The netlists are written from the final databases with the antenna
# diodes that the flow's 6_final.v leaves out, since the SPEF names them.
$(FLAT_OUT)/xcorr_top.v: $(FLAT_TOP_ODB) scripts/flat_netlist.tcl
	mkdir -p $(FLAT_OUT)
	env ODB=$< OUT=$@ EXTRA_LIBS=$(FLAT_SRAM_LIB) openroad -no_init -no_splash -threads 1 -exit scripts/flat_netlist.tcl

$(FLAT_OUT)/xcorr_corr.v: $(FLAT_PARTITION_ODB) scripts/flat_netlist.tcl
	mkdir -p $(FLAT_OUT)
	env ODB=$< OUT=$@ openroad -no_init -no_splash -threads 1 -exit scripts/flat_netlist.tcl

# one session for each mode and corner, all four at once
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
	mkdir -p $(FLAT_OUT)
	( $(call flat_sta,func,ss,scripts/flat_timing.tcl,$(FLAT_OUT)/timing_func_ss.rpt) ) & func_ss=$$!; \
	( $(call flat_sta,shift,ss,scripts/flat_timing.tcl,$(FLAT_OUT)/timing_shift_ss.rpt) ) & shift_ss=$$!; \
	( $(call flat_sta,func,ff,scripts/flat_timing.tcl,$(FLAT_OUT)/timing_func_ff.rpt) ) & func_ff=$$!; \
	( $(call flat_sta,shift,ff,scripts/flat_timing.tcl,$(FLAT_OUT)/timing_shift_ff.rpt) ) & shift_ff=$$!; \
	failed=""; \
	wait $$func_ss || failed="$$failed func_ss"; \
	wait $$shift_ss || failed="$$failed shift_ss"; \
	wait $$func_ff || failed="$$failed func_ff"; \
	wait $$shift_ff || failed="$$failed shift_ff"; \
	for run in func_ss shift_ss func_ff shift_ff; do \
	  echo "== $$run"; grep -E "^  [a-z0-9_]+ |^FLAT|^flat timing passed" $(FLAT_OUT)/timing_$$run.log || tail -5 $(FLAT_OUT)/timing_$$run.log; \
	done; \
	test -z "$$failed" || { echo "flat timing failed:$$failed"; exit 1; }

layout-figures: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
	mkdir -p $(FLAT_OUT)
	( env TOP_ODB=$(FLAT_TOP_ODB) PARTITION_ODB=$(FLAT_PARTITION_ODB) REPORT=$(FLAT_OUT)/utilization.rpt \
	    openroad -no_init -no_splash -threads 1 -exit scripts/layout_figures.tcl > $(FLAT_OUT)/utilization.log 2>&1 ) & layout=$$!; \
	( $(call flat_sta,func,ss,scripts/clock_figures.tcl,$(FLAT_OUT)/clock.rpt) ) & clock=$$!; \
	failed=""; \
	wait $$layout || failed="$$failed utilization"; \
	wait $$clock || failed="$$failed clock"; \
	cat $(FLAT_OUT)/utilization.log; sed -n '/^clock arrival/,$$p;/FLAT FAIL/p' $(FLAT_OUT)/clock.log; \
	test -z "$$failed" || { echo "layout figures failed:$$failed"; exit 1; }

# Each script must stop on a bad input: a partition SPEF that holds only
# the clock port's net, a clock defined on a data port, the partition's
# database given as the top's, and a partition SPEF whose clock nets are
# twenty times too heavy (flat spread bound).
FLAT_TEST := $(FLAT)/test
flat-timing-test: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
	mkdir -p $(FLAT_TEST)
	! $(call flat_sta,func,ss,scripts/flat_timing.tcl,$(FLAT_TEST)/spef.rpt,,tests/cases/flat_partition_clock_net_only.spef)
	grep -q "FLAT FAIL [0-9]* loaded drivers have no parasitics" $(FLAT_TEST)/spef.log
	! $(call flat_sta,func,ss,scripts/clock_figures.tcl,$(FLAT_TEST)/clock.rpt,tests/cases/flat_clock_on_data_port.sdc)
	grep -q "FLAT FAIL no register on clk_core" $(FLAT_TEST)/clock.log
	! env TOP_ODB=$(FLAT_PARTITION_ODB) PARTITION_ODB=$(FLAT_PARTITION_ODB) REPORT=$(FLAT_TEST)/utilization.rpt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/layout_figures.tcl > $(FLAT_TEST)/utilization.log 2>&1
	grep -q "LAYOUT FAIL the top holds 0 partitions, not four" $(FLAT_TEST)/utilization.log
	awk -f tests/cases/flat_partition_slow_clock.awk $(FLAT_PARTITION_SPEF_SLOW) $(FLAT_PARTITION_SPEF_SLOW) > $(FLAT_TEST)/slow_clock.spef
	! $(call flat_sta,func,ss,scripts/clock_figures.tcl,$(FLAT_TEST)/spread.rpt,,$(FLAT_TEST)/slow_clock.spef)
	grep "bound:" $(FLAT_TEST)/spread.log
	grep -q "bound: flat spread, top and partition registers .*: FAIL" $(FLAT_TEST)/spread.log
	@echo "flat timing, clock and layout figures stop on their bad inputs as they must"

# clock structure bounds of the top: on the routed top with its max-RC
# SPEF, and after the tree with placement parasitics
CLOCK_TREE_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(KIT)/$(SRAM).lib $(CORR)/abstract/xcorr_corr_slow.lib
.PHONY: clock-tree clock-tree-cts
clock-tree:
	mkdir -p $(FLAT_OUT)
	env ODB=$(FLAT_TOP_ODB) SPEF=$(FLAT_TOP_SPEF_SLOW) SDC=constraints/xcorr_top.func.sdc \
	  LIBS="$(CLOCK_TREE_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd BOUNDS=1 REPORT=$(FLAT_OUT)/clock_tree.rpt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl > $(FLAT_OUT)/clock_tree.log 2>&1 || \
	  { sed -n '/^bounds/,$$p' $(FLAT_OUT)/clock_tree.log; tail -3 $(FLAT_OUT)/clock_tree.log; exit 1; }
	sed -n '/^bounds/,$$p' $(FLAT_OUT)/clock_tree.log

clock-tree-cts:
	mkdir -p $(TOP)/clock
	env ODB=$(TOP_RESULTS)/4_cts.odb SDC=constraints/xcorr_top.func.sdc \
	  LIBS="$(CLOCK_TREE_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd BOUNDS=1 REPORT=$(TOP)/clock/clock_tree.rpt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl > $(TOP)/clock/clock_tree.log 2>&1; \
	cat $(TOP)/clock/clock_tree.rpt

# the routed top with the cells of its clock tree marked
.PHONY: picture-clock
picture-clock:
	env MARKED_LABEL="CLOCK CELLS" openroad -python -exit scripts/layout_picture.py $(TOP_RESULTS)/6_final.odb runs/xcorr_top_clock.png 800 \
	  'clkbuf_*' 'clock_*' 'clk_core_root_buffer' '*_clk?_buffer' '*_gate.u_cell'
