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
# SPEF, and the SDC of each mode
handoff:
	@for level in sct_tile sct_top; do \
	  work=$(BUILD)/$$level; out=$(HANDOFF)/$$level; mkdir -p $$out; \
	  for file in $$work/final.gds $$work/final.v $$work/final.spef \
	              $$work/views/$$level.lef $$work/views/$${level}_ss.lib $$work/views/$${level}_tt.lib \
	              $$work/views/$${level}_ff.lib; do \
	    test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	  done; \
	  cp $$work/final.gds $$out/$$level.gds; cp $$work/final.v $$out/$$level.v; \
	  cp $$work/final.spef $$out/$$level.spef; cp constraints/$$level.*.sdc $$out/; \
	  cp $$work/views/$$level.lef $$work/views/$${level}_*.lib $$out/; \
	  echo "handoff: $$out"; ls $$out; \
	done
