# Sign-off of both levels from a clean checkout, outside CI
#
# Each level is rebuilt in a make of its own, so that the routed tile's views
# exist when the top's rules are read. The signoff runs and the project's
# scripts all run, and the target fails at the end if any of them failed.

SIGNOFF_RUN_CORES ?= 8
HANDOFF := $(BUILD)/handoff

.PHONY: signoff signoff-levels signoff-scripts handoff top-picture

signoff:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-final-views tile-final-picture
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-views top-picture handoff
	$(MAKE) --no-print-directory -k signoff-levels signoff-scripts

signoff-levels:
	signoff run signoff/sct_tile.toml -j $(SIGNOFF_RUN_CORES) --record
	signoff run signoff/sct_top.toml -j $(SIGNOFF_RUN_CORES) --record

signoff-scripts: physical-tile physical-top physical-selftest check-ir-sum check-ir-sum-selftest \
                 flat-timing flat-timing-selftest scan-final-tile scan-final-top scan-final-selftest check-xprop

# Picture of the routed top, drawn from the GDS
top-picture: $(TOP_WORK)/final.png

$(TOP_WORK)/final.png: $(TOP_WORK)/final.gds flow/sct_top/picture.py
	klayout -zz -rd gds=$< -rd image=$@ -r flow/sct_top/picture.py

# Hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist,
# SPEF, the SDC of each mode and the final Vt mix of each level (from the
# physical report of its final database), and the block's latency report
# (challenge and round-sum latencies, scripts/latency_report.sh) with the top.
# A physical report that fails still writes its Vt mix; the failure stands in
# signoff-scripts.
LATENCY_OUT := $(BUILD)/latency

.PHONY: latency-report latency-selftest
latency-report:
	scripts/latency_report.sh $(LATENCY_OUT)

latency-selftest:
	@mkdir -p $(LATENCY_OUT)
	@if scripts/latency_report.sh $(LATENCY_OUT)/selftest 3 6 53 > $(LATENCY_OUT)/selftest.log 2>&1; then \
	  echo "latency report passed budgets of 3, 6 and 53 cycles"; exit 1; fi
	@grep -q '^LATENCY REPORT FAIL$$' $(LATENCY_OUT)/selftest/sct_top_latency.txt
	@for what in 'challenge latency 4 over 3' 'round-sum latency 7 over 6' 'merge at T = 16 took 54 over 53'; do \
	  grep -q "^problem: $$what cycles$$" $(LATENCY_OUT)/selftest/sct_top_latency.txt \
	    || { echo "latency self-test: no problem line '$$what cycles'"; exit 1; }; done
	@echo "latency report fails on budgets of 3, 6 and 53 cycles, as it must"

handoff: latency-report
	-$(MAKE) --no-print-directory physical-tile physical-top
	@for level in sct_tile sct_top; do \
	  work=$(BUILD)/$$level; out=$(HANDOFF)/$$level; mkdir -p $$out; \
	  for file in $$work/final.gds $$work/final.v $$work/final.spef \
	              $$work/views/$$level.lef $$work/views/$${level}_ss.lib $$work/views/$${level}_tt.lib \
	              $$work/views/$${level}_ff.lib $(PHYSICAL_OUT)/$$level/physical.rpt; do \
	    test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	  done; \
	  grep -q '^Vt mix of logic cells' $(PHYSICAL_OUT)/$$level/physical.rpt || { echo "handoff: no Vt mix for $$level"; exit 1; }; \
	  cp $$work/final.gds $$out/$$level.gds; cp $$work/final.v $$out/$$level.v; \
	  cp $$work/final.spef $$out/$$level.spef; cp constraints/$$level.*.sdc $$out/; \
	  cp $$work/views/$$level.lef $$work/views/$${level}_*.lib $$out/; \
	  { head -1 $(PHYSICAL_OUT)/$$level/physical.rpt; sed -n '/^Vt mix of logic cells/,/^  SRAM /p' $(PHYSICAL_OUT)/$$level/physical.rpt; } \
	    > $$out/$${level}_vt_mix.txt; \
	  echo "handoff: $$out"; ls $$out; \
	done
	cp $(LATENCY_OUT)/sct_top_latency.txt $(HANDOFF)/sct_top/
