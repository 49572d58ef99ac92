# sct_tile from the placed database to GDS and routed views

# Thread count is pinned so that a rerun repeats the routing exactly. The
# stages after placement run as an ORFS variant of their own, so that their
# results and logs stay apart from a placement run in the same folder.
TILE_BACKEND_CORES := 6
TILE_BACKEND_ORFS = $(TILE_ORFS) NUM_CORES=$(TILE_BACKEND_CORES) FLOW_VARIANT=backend
TILE_BACKEND_RESULTS := $(TILE_WORK)/results/asap7/sct_tile/backend
TILE_STAMPS := $(TILE_WORK)/stamps

# Stage settings
# A section of config.mk starts at a "# Name" line that follows a blank line,
# so comments inside a section stay part of it.
define tile_section
$(shell mkdir -p $(TILE_WORK)/settings && \
  awk '/^# ($(CONFIG_SECTIONS))$$/ {keep = ($$0 ~ /^# ($(1))$$/)} keep' \
    $(TILE_CONFIG) > $(TILE_WORK)/settings/$(2).new && \
  (cmp -s $(TILE_WORK)/settings/$(2).new $(TILE_WORK)/settings/$(2) || \
   mv $(TILE_WORK)/settings/$(2).new $(TILE_WORK)/settings/$(2)); \
  rm -f $(TILE_WORK)/settings/$(2).new)
endef

$(call tile_section,Clock tree,cts.mk)
$(call tile_section,Global route,grt.mk)
$(call tile_section,Detailed route,route.mk)
$(call tile_section,Finishing,final.mk)

# Content stamps
# Each stage waits on a list of its inputs' sha256 sums. The list is written
# again only when a sum differs, so a new date alone reruns nothing.
.PHONY: tile_backend_force
tile_backend_force:

define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out tile_backend_force,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# Figures of a stage in both modes, written under the block's reports
define tile_stage_report
	for mode in func shift; do \
	  $(TILE_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_tile/report.tcl RUN_LOG_NAME_STEM=report_$(1)_$$mode \
	    REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_ODB=$(2) \
	    REPORT_SDC=$(CURDIR)/constraints/sct_tile.$$mode.sdc || exit 1; \
	done
endef

.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-final-views tile-final-picture
tile-cts: $(TILE_WORK)/cts.odb
tile-grt: $(TILE_WORK)/grt.odb
tile-route: $(TILE_WORK)/routed.odb
tile-eco: $(TILE_WORK)/eco.odb
tile-final: $(TILE_WORK)/final.odb
tile-final-picture: $(TILE_WORK)/final.png

# Clock tree
# ORFS builds the tree and then runs clock.tcl, which reads the flow SDC
# against the built tree and repairs setup and hold.
$(TILE_STAMPS)/cts.sha256: $(TILE_WORK)/placed.odb $(TILE_WORK)/placed.sdc $(TILE_WORK)/settings/cts.mk \
                           flow/sct_tile/pre_clock.tcl flow/sct_tile/clock.tcl flow/sct_tile/flow.sdc \
                           flow/sct_tile/setup.tcl constraints/sct_tile.func.sdc tile_backend_force
	$(content_stamp)

$(TILE_WORK)/cts.odb: $(TILE_STAMPS)/cts.sha256
	mkdir -p $(TILE_BACKEND_RESULTS)
	cp $(TILE_WORK)/placed.odb $(TILE_BACKEND_RESULTS)/3_place.odb
	cp $(TILE_WORK)/placed.sdc $(TILE_BACKEND_RESULTS)/3_place.sdc
	$(TILE_BACKEND_ORFS) do-cts
	cp $(TILE_BACKEND_RESULTS)/4_cts.odb $@
	cp $(TILE_BACKEND_RESULTS)/4_cts.sdc $(TILE_WORK)/cts.sdc
	$(call tile_stage_report,cts,$@)

# Global route, with repair on its parasitics
$(TILE_STAMPS)/grt.sha256: $(TILE_WORK)/cts.odb $(TILE_WORK)/settings/grt.mk flow/sct_tile/route.tcl \
                           tile_backend_force
	$(content_stamp)

$(TILE_WORK)/grt.odb: $(TILE_STAMPS)/grt.sha256
	cp $(TILE_WORK)/cts.odb $(TILE_BACKEND_RESULTS)/4_cts.odb
	cp $(TILE_WORK)/cts.sdc $(TILE_BACKEND_RESULTS)/4_cts.sdc
	$(TILE_BACKEND_ORFS) do-5_1_grt
	cp $(TILE_BACKEND_RESULTS)/5_1_grt.odb $@
	cp $(TILE_BACKEND_RESULTS)/5_1_grt.sdc $(TILE_WORK)/grt.sdc
	$(call tile_stage_report,grt,$@)

# Detailed route and filler cells
$(TILE_STAMPS)/route.sha256: $(TILE_WORK)/grt.odb $(TILE_WORK)/settings/route.mk tile_backend_force
	$(content_stamp)

$(TILE_WORK)/routed.odb: $(TILE_STAMPS)/route.sha256
	cp $(TILE_WORK)/grt.odb $(TILE_BACKEND_RESULTS)/5_1_grt.odb
	cp $(TILE_WORK)/grt.sdc $(TILE_BACKEND_RESULTS)/5_1_grt.sdc
	$(TILE_BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_BACKEND_RESULTS)/5_route.odb $@
	cp $(TILE_BACKEND_RESULTS)/5_route.sdc $(TILE_WORK)/routed.sdc

# Repair on extracted parasitics, where the routed tile needs it, with the
# flip-flop skew repair (skew_repair.tcl) ahead of timing repair. Every
# flip-flop is to arrive within TILE_SKEW_LIMIT ps of the latest one at SS
# in this session, which leaves about 2 ps below the plan's 30 ps for the
# change that the new cells' wires bring. Settings in settings/skew.args,
# so that a change to them runs the stage again.
TILE_SKEW_ARGS := TILE_SKEW_LIMIT=28 TILE_SKEW_CELL=BUFx2_ASAP7_75t_L
$(shell mkdir -p $(TILE_WORK)/settings && echo '$(TILE_SKEW_ARGS)' > $(TILE_WORK)/settings/skew.args.new && \
  (cmp -s $(TILE_WORK)/settings/skew.args.new $(TILE_WORK)/settings/skew.args || \
   mv $(TILE_WORK)/settings/skew.args.new $(TILE_WORK)/settings/skew.args); \
  rm -f $(TILE_WORK)/settings/skew.args.new)

$(TILE_STAMPS)/eco.sha256: $(TILE_WORK)/routed.odb flow/sct_tile/eco.tcl flow/sct_tile/skew_repair.tcl flow/sct_tile/flow.sdc \
                           constraints/sct_tile.func.sdc $(TILE_WORK)/settings/skew.args tile_backend_force
	$(content_stamp)

$(TILE_WORK)/eco.odb: $(TILE_STAMPS)/eco.sha256
	$(TILE_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(TILE_WORK)/routed.odb ECO_OUTPUT=$@.new $(TILE_SKEW_ARGS)
	mv $@.new $@
	touch $@

# Final database, netlist and GDS
$(TILE_STAMPS)/final.sha256: $(TILE_WORK)/eco.odb $(TILE_WORK)/settings/final.mk tile_backend_force
	$(content_stamp)

$(TILE_WORK)/final.odb: $(TILE_STAMPS)/final.sha256
	cp $(TILE_WORK)/eco.odb $(TILE_BACKEND_RESULTS)/5_route.odb
	cp $(TILE_WORK)/routed.sdc $(TILE_BACKEND_RESULTS)/5_route.sdc
	$(TILE_BACKEND_ORFS) do-finish
	$(TILE_BACKEND_ORFS) do-gds
	cp $(TILE_BACKEND_RESULTS)/6_final.gds $(TILE_WORK)/final.gds
	cp $(TILE_BACKEND_RESULTS)/6_final.v $(TILE_WORK)/final.v
	cp $(TILE_BACKEND_RESULTS)/6_final.sdc $(TILE_WORK)/final.sdc
	cp $(TILE_BACKEND_RESULTS)/6_final.spef $(TILE_WORK)/final.spef
	cp $(TILE_BACKEND_RESULTS)/6_final.odb $@
	$(call tile_stage_report,final,$@)

$(TILE_WORK)/final.gds $(TILE_WORK)/final.v: $(TILE_WORK)/final.odb

# Routed views
# Once the final database exists, the top's views come from it, one
# openroad session per corner. Until then the placed views stand.
tile-final-views: $(TILE_WORK)/final.odb
	$(MAKE) --no-print-directory $(TILE_VIEWS)/sct_tile.lef $(tile_final_libs)

tile_final_libs = $(TILE_VIEWS)/sct_tile_ss.lib $(TILE_VIEWS)/sct_tile_tt.lib $(TILE_VIEWS)/sct_tile_ff.lib

ifneq ($(wildcard $(TILE_WORK)/final.odb),)
$(TILE_STAMPS)/views.sha256: $(TILE_WORK)/final.odb $(TILE_WORK)/final.spef flow/sct_tile/views.tcl \
                             constraints/sct_tile.func.sdc scripts/view_pins.py tile_backend_force
	$(content_stamp)

# write_timing_model's view goes to raw/; scripts/view_pins.py then adds each
# input net's routed wire to its pin's capacitance and the cells' 320 ps slew
# limit to each input pin, so that the top sizes its drivers for the real
# load and keeps the slew at the tile's pins within what the view holds for.
$(tile_final_libs): $(TILE_VIEWS)/sct_tile_%.lib: $(TILE_STAMPS)/views.sha256
	$(TILE_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_tile/views.tcl RUN_LOG_NAME_STEM=final_view_$* \
	  CORNERS= CORNER=$(VIEW_CORNER_$*) SDC_NO_DRIVER=1 VIEW_CORNER=$* VIEW_ODB=$(TILE_WORK)/final.odb \
	  VIEW_SPEF=$(TILE_WORK)/final.spef VIEW_DIR=$(TILE_VIEWS)/raw
	python3 scripts/view_pins.py $(TILE_VIEWS)/raw/sct_tile_$*.lib $(TILE_WORK)/final.spef $@.new
	mv $@.new $@
	if [ $* = ss ]; then cp $(TILE_VIEWS)/raw/sct_tile.lef $(TILE_VIEWS)/sct_tile.lef; fi
	test -s $@
endif

# Picture of the routed tile, drawn from the GDS
$(TILE_WORK)/final.png: $(TILE_WORK)/final.gds flow/sct_tile/picture.py
	klayout -zz -rd gds=$< -rd image=$@ -r flow/sct_tile/picture.py
