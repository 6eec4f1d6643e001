# hand-off views of the top and its partition, from the final databases
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TEST := $(HANDOFF)/test
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA := sta -no_splash -exit
HANDOFF_SRAM_LIB := $(KIT)/$(SRAM).lib
HANDOFF_TOP_ODB := $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS := $(TOP_RESULTS)/6_final.gds
HANDOFF_CORR_ODB := $(CORR_RESULTS)/6_final.odb
HANDOFF_CORR_VIEWS := $(CORR)/abstract/xcorr_corr.lef $(foreach corner,$(HANDOFF_CORNERS),$(CORR)/abstract/xcorr_corr_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_RESULTS)/6_final_$(corner).spef $(CORR_RESULTS)/6_final_$(corner).spef)
HANDOFF_INPUTS := $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_CORR_ODB) $(HANDOFF_CORR_VIEWS) $(HANDOFF_SRAM_LIB) $(HANDOFF_SPEFS)
GDS_EXPECT := --top xcorr_top --expect xcorr_corr=4 --expect $(SRAM)=8
ASYNC_PORTS := rst_core_n rst_reg_n

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-lib handoff-sdc handoff-partition \
	handoff-notes pin-order handoff-test

handoff: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-lib handoff-sdc handoff-partition pin-order
	scripts/handoff/same_view.py $(HANDOFF_LEF_REFERENCE) $(HANDOFF)/lef/xcorr_top.lef --what LEF
	$(MAKE) --no-print-directory handoff-notes

$(HANDOFF_INPUTS):
	@echo "handoff: $@ is missing, build the final databases and the partition's views first"; exit 1

# top GDS with its instance count
handoff-gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(HANDOFF)/gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/gds/xcorr_top.gds
	$(PYTHON_EXE) scripts/handoff/gds_instances.py $(HANDOFF)/gds/xcorr_top.gds $(GDS_EXPECT) | tee $(HANDOFF)/gds/check.log

# OpenROAD covers the whole box of the die with obstructions, the notch
# too, so they are clipped to the outline and checked.
handoff-lef: $(HANDOFF_TOP_ODB)
	mkdir -p $(HANDOFF)/lef $(HANDOFF_WORK)
	env ODB=$(HANDOFF_TOP_ODB) RAW_LEF=$(HANDOFF_WORK)/xcorr_top.raw.lef OUTLINE=$(HANDOFF_WORK)/outline.txt \
	  $(HANDOFF_OPENROAD) scripts/handoff/abstract_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -5 $(HANDOFF_WORK)/lef.log; exit 1; }
	python3 scripts/handoff/lef_outline.py clip $(HANDOFF_WORK)/xcorr_top.raw.lef --outline $(HANDOFF_WORK)/outline.txt \
	  --macro xcorr_top --out $(HANDOFF)/lef/xcorr_top.lef
	python3 scripts/handoff/lef_outline.py check $(HANDOFF)/lef/xcorr_top.lef --outline $(HANDOFF_WORK)/outline.txt \
	  --macro xcorr_top | tee $(HANDOFF)/lef/check.log

# netlists with and without supply pins
handoff-netlist: $(HANDOFF_TOP_ODB) $(HANDOFF_CORR_ODB) $(HANDOFF_SRAM_LIB)
	mkdir -p $(HANDOFF)/netlist
	env ODB=$(HANDOFF_TOP_ODB) OUT=$(HANDOFF)/netlist DESIGN=xcorr_top \
	  EXTRA_LIBS="$(HANDOFF_SRAM_LIB) $(CORR)/abstract/xcorr_corr_typical.lib" \
	  $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl > $(HANDOFF)/netlist/xcorr_top.log 2>&1 || { tail -5 $(HANDOFF)/netlist/xcorr_top.log; exit 1; }
	env ODB=$(HANDOFF_CORR_ODB) OUT=$(HANDOFF)/netlist DESIGN=xcorr_corr \
	  $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl > $(HANDOFF)/netlist/xcorr_corr.log 2>&1 || { tail -5 $(HANDOFF)/netlist/xcorr_corr.log; exit 1; }
	grep -h "left out" $(HANDOFF)/netlist/*.log

# SPEF per corner for both levels, as the flow extracted them, each read
# back on its netlist
handoff-spef: handoff-netlist handoff-partition $(HANDOFF_SPEFS)
	mkdir -p $(HANDOFF)/spef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_RESULTS)/6_final_$$corner.spef $(HANDOFF)/spef/xcorr_top_$$corner.spef; \
	  cp $(CORR_RESULTS)/6_final_$$corner.spef $(HANDOFF)/spef/xcorr_corr_$$corner.spef; \
	  env CORNER=$$corner DESIGN=xcorr_top NETLIST=$(HANDOFF)/netlist/xcorr_top.v SPEF=$(HANDOFF)/spef/xcorr_top_$$corner.spef \
	    LIBS="$(HANDOFF_SRAM_LIB) $(HANDOFF)/partition/xcorr_corr_$$corner.lib" \
	    $(HANDOFF_STA) scripts/handoff/check_views.tcl > $(HANDOFF)/spef/check_xcorr_top_$$corner.log 2>&1 || \
	    { grep "^check views" $(HANDOFF)/spef/check_xcorr_top_$$corner.log; exit 1; }; \
	  env CORNER=$$corner DESIGN=xcorr_corr NETLIST=$(HANDOFF)/netlist/xcorr_corr.v SPEF=$(HANDOFF)/spef/xcorr_corr_$$corner.spef LIBS= \
	    $(HANDOFF_STA) scripts/handoff/check_views.tcl > $(HANDOFF)/spef/check_xcorr_corr_$$corner.log 2>&1 || \
	    { grep "^check views" $(HANDOFF)/spef/check_xcorr_corr_$$corner.log; exit 1; }; \
	done
	grep -h "^check views" $(HANDOFF)/spef/check_*.log

# Liberty of the top, one corner a session. The SDC loses its driving
# cell, since write_timing_model would count that delay into every arc.
handoff-lib: handoff-spef
	mkdir -p $(HANDOFF)/lib $(HANDOFF_WORK)
	grep -v "set_driving_cell" constraints/xcorr_top.func.sdc > $(HANDOFF_WORK)/xcorr_top.model.sdc
	test $$(( $$(wc -l < constraints/xcorr_top.func.sdc) - $$(wc -l < $(HANDOFF_WORK)/xcorr_top.model.sdc) )) -eq 1
	for corner in $(HANDOFF_CORNERS); do \
	  env CORNER=$$corner ODB=$(HANDOFF_TOP_ODB) SDC=$(HANDOFF_WORK)/xcorr_top.model.sdc SPEF=$(HANDOFF)/spef/xcorr_top_$$corner.spef \
	    SRAM_LIB=$(HANDOFF_SRAM_LIB) PARTITION_LIB=$(CORR)/abstract/xcorr_corr_$$corner.lib OUT=$(HANDOFF)/lib/xcorr_top_$$corner.lib \
	    XCORR_TEST_FREE=1 $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF)/lib/$$corner.log 2>&1 || \
	    { tail -5 $(HANDOFF)/lib/$$corner.log; exit 1; }; \
	done
	grep -h "^timing model" $(HANDOFF)/lib/*.log

# SDC for the integrator by mode and corner, with the budgets as numbers
# from the mean clock arrival, each read in a session of hand-off views
handoff-sdc: handoff-spef
	mkdir -p $(HANDOFF)/sdc $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    run=$${mode}_$$corner; \
	    env MODE=$$mode CORNER=$$corner ODB=$(HANDOFF_TOP_ODB) SDC=constraints/xcorr_top.$$mode.sdc \
	      SPEF=$(HANDOFF)/spef/xcorr_top_$$corner.spef SRAM_LIB=$(HANDOFF_SRAM_LIB) PARTITION_LIB=$(CORR)/abstract/xcorr_corr_$$corner.lib \
	      OUT=$(HANDOFF_WORK)/arrival_$$run.txt SLACK=$(HANDOFF_WORK)/slack_signoff_$$run.txt \
	      $(HANDOFF_OPENROAD) scripts/handoff/clock_arrival.tcl > $(HANDOFF_WORK)/arrival_$$run.log 2>&1 || \
	      { tail -5 $(HANDOFF_WORK)/arrival_$$run.log; exit 1; }; \
	    python3 scripts/handoff/integrator_sdc.py constraints/xcorr_top.$$mode.sdc --arrival $(HANDOFF_WORK)/arrival_$$run.txt \
	      --corner $$corner --out $(HANDOFF)/sdc/xcorr_top.$$mode.$$corner.sdc || exit 1; \
	    env CORNER=$$corner DESIGN=xcorr_top NETLIST=$(HANDOFF)/netlist/xcorr_top.v SPEF=$(HANDOFF)/spef/xcorr_top_$$corner.spef \
	      LIBS="$(HANDOFF_SRAM_LIB) $(HANDOFF)/partition/xcorr_corr_$$corner.lib" SDC=$(HANDOFF)/sdc/xcorr_top.$$mode.$$corner.sdc \
	      ASYNC_PORTS="$(ASYNC_PORTS)" ARRIVAL=$(HANDOFF_WORK)/arrival_$$run.txt SLACK=$(HANDOFF_WORK)/slack_$$run.txt \
	      REFERENCE=$(HANDOFF_WORK)/slack_signoff_$$run.txt \
	      $(HANDOFF_STA) scripts/handoff/check_views.tcl > $(HANDOFF)/sdc/check_$$run.log 2>&1 || \
	      { grep "^check views" $(HANDOFF)/sdc/check_$$run.log; exit 1; }; \
	  done; \
	done
	grep -h "^clock arrival" $(HANDOFF_WORK)/arrival_*.log
	grep -h "^check views: [0-9]* port\|^check views: xcorr_top" $(HANDOFF)/sdc/check_*.log

# partition abstracts and its port budgets
handoff-partition: $(HANDOFF_CORR_ODB) $(HANDOFF_CORR_VIEWS)
	mkdir -p $(HANDOFF)/partition $(HANDOFF_WORK)
	cp $(HANDOFF_CORR_VIEWS) $(HANDOFF)/partition/
	for mode in $(HANDOFF_MODES); do \
	  env ODB=$(HANDOFF_CORR_ODB) SDC=constraints/xcorr_corr.$$mode.sdc MODE=$$mode OUT=$(HANDOFF_WORK)/budgets_$$mode.tsv \
	    $(HANDOFF_OPENROAD) scripts/handoff/port_budgets.tcl > $(HANDOFF_WORK)/budgets_$$mode.log 2>&1 || \
	    { tail -5 $(HANDOFF_WORK)/budgets_$$mode.log; exit 1; }; \
	done
	python3 scripts/handoff/port_budgets.py $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/budgets_$(mode).tsv) --design xcorr_corr \
	  --sources "constraints/xcorr_corr.func.sdc and constraints/xcorr_corr.shift.sdc" --out $(HANDOFF)/partition/xcorr_corr_budgets.rst

# Pin order for the station chip's top. Pins, pin order and outline are
# frozen since release 1.0, so the order read from the layout must equal
# the committed doc/pin_order.csv, and the LEF the committed LEF of
# release 1.1 (doc/xcorr_top_1.1.lef).
HANDOFF_LEF_REFERENCE := doc/xcorr_top_1.1.lef
pin-order: $(HANDOFF_TOP_ODB)
	mkdir -p $(HANDOFF)
	env ODB=$(HANDOFF_TOP_ODB) OUT=$(HANDOFF)/pin_order.csv $(HANDOFF_OPENROAD) scripts/pin_order.tcl > $(HANDOFF)/pin_order.log 2>&1 || \
	  { tail -5 $(HANDOFF)/pin_order.log; exit 1; }
	grep "^pin order" $(HANDOFF)/pin_order.log
	scripts/handoff/same_view.py doc/pin_order.csv $(HANDOFF)/pin_order.csv --what "pin order"

# The comparison must stop on a pin order with two pins swapped.
.PHONY: same-view-test
same-view-test:
	mkdir -p $(HANDOFF_TEST)
	awk -f tests/cases/pin_order_swap.awk doc/pin_order.csv > $(HANDOFF_TEST)/pin_order_swapped.csv
	! scripts/handoff/same_view.py doc/pin_order.csv $(HANDOFF_TEST)/pin_order_swapped.csv --what "pin order" \
	  > $(HANDOFF_TEST)/pin_order.log
	cat $(HANDOFF_TEST)/pin_order.log
	grep -q "^same view: pin order line .*: FAIL" $(HANDOFF_TEST)/pin_order.log
	@echo "the view comparison stops on its bad input as it must"

handoff-notes:
	python3 scripts/handoff/notes.py $(HANDOFF) > $(HANDOFF)/NOTES.rst
	cat $(HANDOFF)/NOTES.rst

# Every hand-off check must stop on its bad input: a GDS short of one
# partition, the LEF as OpenROAD writes it, an SDC whose budgets ignore the
# clock arrival, and a partition SPEF that holds only the clock port's net.
handoff-test: handoff-netlist handoff-partition $(TOP_RESULTS)/6_final_slow.spef
	rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	$(PYTHON_EXE) tests/cases/handoff_gds_drop_partition.py $(HANDOFF_TOP_GDS) $(HANDOFF_TEST)/short.gds
	! $(PYTHON_EXE) scripts/handoff/gds_instances.py $(HANDOFF_TEST)/short.gds $(GDS_EXPECT) > $(HANDOFF_TEST)/gds.log
	cat $(HANDOFF_TEST)/gds.log
	grep -q "holds 3 of xcorr_corr, 4 expected: FAIL" $(HANDOFF_TEST)/gds.log
	env ODB=$(HANDOFF_TOP_ODB) RAW_LEF=$(HANDOFF_TEST)/xcorr_top.raw.lef OUTLINE=$(HANDOFF_TEST)/outline.txt \
	  $(HANDOFF_OPENROAD) scripts/handoff/abstract_lef.tcl > $(HANDOFF_TEST)/lef_write.log 2>&1
	! python3 scripts/handoff/lef_outline.py check $(HANDOFF_TEST)/xcorr_top.raw.lef --outline $(HANDOFF_TEST)/outline.txt \
	  --macro xcorr_top > $(HANDOFF_TEST)/lef.log
	cat $(HANDOFF_TEST)/lef.log
	grep -q "obstruction on met1 .* lies in the notch" $(HANDOFF_TEST)/lef.log
	env MODE=func CORNER=slow ODB=$(HANDOFF_TOP_ODB) SDC=constraints/xcorr_top.func.sdc SPEF=$(TOP_RESULTS)/6_final_slow.spef \
	  SRAM_LIB=$(HANDOFF_SRAM_LIB) PARTITION_LIB=$(CORR)/abstract/xcorr_corr_slow.lib OUT=$(HANDOFF_TEST)/arrival.txt \
	  SLACK=$(HANDOFF_TEST)/slack_signoff.txt $(HANDOFF_OPENROAD) scripts/handoff/clock_arrival.tcl > $(HANDOFF_TEST)/arrival.log 2>&1
	python3 scripts/handoff/integrator_sdc.py constraints/xcorr_top.func.sdc --arrival tests/cases/handoff_arrival_zero.txt \
	  --corner slow --out $(HANDOFF_TEST)/unmoved.sdc
	! env CORNER=slow DESIGN=xcorr_top NETLIST=$(HANDOFF)/netlist/xcorr_top.v SPEF=$(TOP_RESULTS)/6_final_slow.spef \
	  LIBS="$(HANDOFF_SRAM_LIB) $(HANDOFF)/partition/xcorr_corr_slow.lib" SDC=$(HANDOFF_TEST)/unmoved.sdc \
	  ASYNC_PORTS="$(ASYNC_PORTS)" ARRIVAL=$(HANDOFF_TEST)/arrival.txt SLACK=$(HANDOFF_TEST)/slack.txt \
	  REFERENCE=$(HANDOFF_TEST)/slack_signoff.txt $(HANDOFF_STA) scripts/handoff/check_views.tcl > $(HANDOFF_TEST)/sdc.log 2>&1
	grep "^check views" $(HANDOFF_TEST)/sdc.log | tail -4
	grep -q "setup slack is .* here and .* at sign-off" $(HANDOFF_TEST)/sdc.log
	! env CORNER=slow DESIGN=xcorr_corr NETLIST=$(HANDOFF)/netlist/xcorr_corr.v SPEF=tests/cases/flat_partition_clock_net_only.spef LIBS= \
	  $(HANDOFF_STA) scripts/handoff/check_views.tcl > $(HANDOFF_TEST)/spef.log 2>&1
	grep "^check views" $(HANDOFF_TEST)/spef.log | tail -2
	grep -q "loaded drivers of .* are missing from" $(HANDOFF_TEST)/spef.log
	@echo "the hand-off checks stop on their bad inputs as they must"
