# CI's partition views, from the placed partition with placement-estimated
# parasitics. They serve only the top's synthesis and its early
# sign-off in CI. make signoff builds the routed views (abstract-corr)
# into the same folder, and only those may go into a layout or a hand-off.
#
# Writing here removes abstract-corr's stamp, so that a later make
# abstract-corr writes the routed views again instead of reporting the
# placed ones up to date. It keeps no stamp of its own, because make
# abstract-corr may have replaced its views since.
.PHONY: abstract-corr-placed
abstract-corr-placed: place-corr
	rm -f $(CORR)/abstract.stamp
	rm -rf $(CORR)/abstract && mkdir -p $(CORR)/abstract
	for corner in slow typical fast; do \
	  env ODB=$(CORR_RESULTS)/3_place.odb SDC=constraints/xcorr_corr.func.sdc \
	    CORNER=$$corner OUT=$(CORR)/abstract XCORR_ABSTRACT=1 XCORR_TEST_FREE=1 \
	    $(OPENROAD) flow/lib/abstract_placed.tcl > $(CORR)/abstract/$$corner.log 2>&1 || { tail -5 $(CORR)/abstract/$$corner.log; exit 1; }; \
	done
	flow/lib/antenna_lef.sh $(CORR)/abstract/xcorr_corr.lef
