# scan shift simulation through every chain, on netlists written from the
# final databases
SCAN := build/scan
SCAN_SHIFT := scripts/scan_shift.py
SCAN_CORR_DB ?= $(CORR_RESULTS)/6_final.odb
SCAN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb

.PHONY: scan-shift-corr scan-shift-top scan-shift-test

scan-shift-corr:
	$(SCAN_SHIFT) --work $(SCAN)/corr xcorr_corr $(SCAN_CORR_DB)

scan-shift-top:
	$(SCAN_SHIFT) --work $(SCAN)/top xcorr_top $(SCAN_TOP_DB) $(SCAN_CORR_DB)

# The partition must pass as written and fail once its first register is
# taken off the chain.
scan-shift-test:
	rm -rf $(SCAN)/test && mkdir -p $(SCAN)/test
	$(SCAN_SHIFT) --work $(SCAN)/test/good xcorr_corr $(SCAN_CORR_DB) > $(SCAN)/test/good.log 2>&1 || { cat $(SCAN)/test/good.log; exit 1; }
	awk -f tests/cases/scan_skip_register.awk $(SCAN)/test/good/xcorr_corr.v $(SCAN)/test/good/xcorr_corr.v > $(SCAN)/test/bad.v
	! $(SCAN_SHIFT) --work $(SCAN)/test/bad xcorr_corr $(SCAN)/test/bad.v > $(SCAN)/test/bad.log 2>&1
	cat $(SCAN)/test/bad.log
	awk '$$NF == "FAIL" && $$(NF-1) == $$(NF-2) - 1 { found = 1 } END { exit !found }' $(SCAN)/test/bad.log
	grep -q "^scan_shift: FAIL, 1 of 1 chains do not shift through their registers" $(SCAN)/test/bad.log
	@echo "scan_shift fails on tests/cases/scan_skip_register.awk as it must"
