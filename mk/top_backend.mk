# sct_top from the placed database to GDS and hand-off views
#
# The same stages as the tile's, on the top's own hooks. The stage report
# and the view writer are the tile's scripts, which name no block of their
# own.

TOP_BACKEND_CORES := 12
TOP_BACKEND_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_BACKEND_CORES) FLOW_VARIANT=backend
TOP_BACKEND_RESULTS := $(TOP_WORK)/results/asap7/sct_top/backend
TOP_STAMPS := $(TOP_WORK)/stamps

define top_section
$(shell mkdir -p $(TOP_WORK)/settings && \
  awk '/^# ($(CONFIG_SECTIONS))$$/ {keep = ($$0 ~ /^# ($(1))$$/)} keep' \
    $(TOP_CONFIG) > $(TOP_WORK)/settings/$(2).new && \
  (cmp -s $(TOP_WORK)/settings/$(2).new $(TOP_WORK)/settings/$(2) || \
   mv $(TOP_WORK)/settings/$(2).new $(TOP_WORK)/settings/$(2)); \
  rm -f $(TOP_WORK)/settings/$(2).new)
endef

$(call top_section,Clock tree,cts.mk)
$(call top_section,Global route,grt.mk)
$(call top_section,Detailed route,route.mk)
$(call top_section,Finishing,final.mk)

define top_stage_report
	for mode in func shift; do \
	  $(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_tile/report.tcl RUN_LOG_NAME_STEM=report_$(1)_$$mode \
	    REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_ODB=$(2) \
	    REPORT_SDC=$(CURDIR)/constraints/sct_top.$$mode.sdc || exit 1; \
	done
endef

.PHONY: top-cts top-grt top-route top-eco top-eco2 top-eco3 top-eco4 top-eco5 top-eco6 top-eco7 top-eco8 top-eco9 top-eco10 top-eco11 top-eco12 top-eco13 top-final top-views top-picture
top-cts: $(TOP_WORK)/cts.odb
top-grt: $(TOP_WORK)/grt.odb
top-route: $(TOP_WORK)/routed.odb
top-eco: $(TOP_WORK)/eco.odb
top-eco2: $(TOP_WORK)/eco2.odb
top-eco3: $(TOP_WORK)/eco3.odb
top-eco4: $(TOP_WORK)/eco4.odb
top-eco5: $(TOP_WORK)/eco5.odb
top-eco6: $(TOP_WORK)/eco6.odb
top-eco7: $(TOP_WORK)/eco7.odb
top-eco8: $(TOP_WORK)/eco8.odb
top-eco9: $(TOP_WORK)/eco9.odb
top-eco10: $(TOP_WORK)/eco10.odb
top-eco11: $(TOP_WORK)/eco11.odb
top-eco12: $(TOP_WORK)/eco12.odb
top-eco13: $(TOP_WORK)/eco13.odb
top-final: $(TOP_WORK)/final.odb

# Clock tree, with the SRAMs hung on the register tree and repair after it
$(TOP_STAMPS)/cts.sha256: $(TOP_WORK)/placed.odb $(TOP_WORK)/settings/cts.mk flow/sct_top/pre_clock.tcl \
                          flow/sct_top/clock.tcl flow/sct_top/clock_balance.tcl flow/sct_top/port_balance.tcl \
                          flow/sct_top/flow.sdc constraints/sct_top.func.sdc flow/sct_top/setup.tcl \
                          tile_backend_force
	$(content_stamp)

$(TOP_WORK)/cts.odb: $(TOP_STAMPS)/cts.sha256
	mkdir -p $(TOP_BACKEND_RESULTS)
	cp $(TOP_WORK)/placed.odb $(TOP_BACKEND_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BACKEND_RESULTS)/3_place.sdc
	$(TOP_BACKEND_ORFS) do-cts
	cp $(TOP_BACKEND_RESULTS)/4_cts.odb $@
	cp $(TOP_BACKEND_RESULTS)/4_cts.sdc $(TOP_WORK)/cts.sdc
	$(call top_stage_report,cts,$@)

# Global route, with repair on its parasitics
$(TOP_STAMPS)/grt.sha256: $(TOP_WORK)/cts.odb $(TOP_WORK)/settings/grt.mk flow/sct_top/pre_route.tcl \
                          flow/sct_top/route.tcl flow/sct_top/flow.sdc constraints/sct_top.func.sdc \
                          tile_backend_force
	$(content_stamp)

$(TOP_WORK)/grt.odb: $(TOP_STAMPS)/grt.sha256
	cp $(TOP_WORK)/cts.odb $(TOP_BACKEND_RESULTS)/4_cts.odb
	cp $(TOP_WORK)/cts.sdc $(TOP_BACKEND_RESULTS)/4_cts.sdc
	$(TOP_BACKEND_ORFS) do-5_1_grt
	cp $(TOP_BACKEND_RESULTS)/5_1_grt.odb $@
	cp $(TOP_BACKEND_RESULTS)/5_1_grt.sdc $(TOP_WORK)/grt.sdc
	$(call top_stage_report,grt,$@)

# Detailed route and filler cells
$(TOP_STAMPS)/route.sha256: $(TOP_WORK)/grt.odb $(TOP_WORK)/settings/route.mk tile_backend_force
	$(content_stamp)

$(TOP_WORK)/routed.odb: $(TOP_STAMPS)/route.sha256
	cp $(TOP_WORK)/grt.odb $(TOP_BACKEND_RESULTS)/5_1_grt.odb
	cp $(TOP_WORK)/grt.sdc $(TOP_BACKEND_RESULTS)/5_1_grt.sdc
	$(TOP_BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_BACKEND_RESULTS)/5_route.odb $@
	cp $(TOP_BACKEND_RESULTS)/5_route.sdc $(TOP_WORK)/routed.sdc

# Repair on extracted parasitics, where the routed top needs it
$(TOP_STAMPS)/eco.sha256: $(TOP_WORK)/routed.odb flow/sct_top/eco.tcl flow/sct_top/eco_extract.tcl flow/sct_top/tie_spread.tcl \
                          flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_guides.tcl \
                          flow/sct_top/clock_eco.tcl flow/sct_top/hold_place.tcl flow/sct_top/flow.sdc \
                          constraints/sct_top.func.sdc tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco.odb: $(TOP_STAMPS)/eco.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_INPUT=$(TOP_WORK)/routed.odb ECO_SPEF=$(TOP_WORK)/eco_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(TOP_WORK)/routed.odb ECO_SPEF=$(TOP_WORK)/eco_input.spef ECO_OUTPUT=$@.new
	$(call top_eco_reroute,5_4_eco,eco)
	mv $@.new $@
	touch $@

# Second repair round on the first one's extracted wires (eco2.tcl): a
# clock branch of its own for the challenge's port registers, the hold
# buffers that it makes needless taken off their inputs, repeaters on long
# nets. Its settings are written to settings/eco2.args, so that a change
# to them runs the round again.
TOP_ECO2_ARGS := ECO2_CLOCK_TAP=clkbuf_0_clk_regs ECO2_CLOCK_TAP_PIN=A ECO2_CLOCK_STEP=45 \
  ECO2_CLOCK_CELL=BUFx12_ASAP7_75t_L ECO2_CLOCK_DELAY_CELL=BUFx8_ASAP7_75t_L ECO2_CLOCK_EARLY=12 \
  ECO2_CLOCK_MAX_DELAY=12 ECO2_CLOCK_WIRE_ALLOWANCE=25 ECO2_HOLD_KEEP=20 ECO2_SETUP_WANT=40 \
  ECO2_REPEATER_CELL=BUFx12f_ASAP7_75t_R
$(shell mkdir -p $(TOP_WORK)/settings && echo '$(TOP_ECO2_ARGS)' > $(TOP_WORK)/settings/eco2.args.new && \
  (cmp -s $(TOP_WORK)/settings/eco2.args.new $(TOP_WORK)/settings/eco2.args || \
   mv $(TOP_WORK)/settings/eco2.args.new $(TOP_WORK)/settings/eco2.args); \
  rm -f $(TOP_WORK)/settings/eco2.args.new)

$(TOP_STAMPS)/eco2.sha256: $(TOP_WORK)/eco.odb flow/sct_top/eco2.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_guides.tcl flow/sct_top/eco_extract.tcl flow/sct_top/hold_place.tcl \
                           flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco2.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco2.odb: $(TOP_STAMPS)/eco2.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract \
	  ECO_INPUT=$(TOP_WORK)/eco.odb ECO_SPEF=$(TOP_WORK)/eco2_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco2.tcl RUN_LOG_NAME_STEM=5_5_eco2 \
	  ECO_INPUT=$(TOP_WORK)/eco.odb ECO_SPEF=$(TOP_WORK)/eco2_input.spef ECO_OUTPUT=$@.new $(TOP_ECO2_ARGS)
	$(call top_eco_reroute,5_5_eco2,eco2)
	mv $@.new $@
	touch $@

# Third repair round on the second one's extracted wires (eco3.tcl): the
# nets that the second round's route detoured lose its repeater and are
# routed over the tile on M7 in guides of their own; setup and slew by
# threshold-voltage swaps. Settings in settings/eco3.args, as for eco2.
TOP_ECO3_ARGS := ECO3_DETOUR_RATIO=2.5 ECO3_SETUP_MARGIN=10 ECO3_SLEW_MARGIN=10 ECO3_HOLD_KEEP=10
$(shell mkdir -p $(TOP_WORK)/settings && echo '$(TOP_ECO3_ARGS)' > $(TOP_WORK)/settings/eco3.args.new && \
  (cmp -s $(TOP_WORK)/settings/eco3.args.new $(TOP_WORK)/settings/eco3.args || \
   mv $(TOP_WORK)/settings/eco3.args.new $(TOP_WORK)/settings/eco3.args); \
  rm -f $(TOP_WORK)/settings/eco3.args.new)

$(TOP_STAMPS)/eco3.sha256: $(TOP_WORK)/eco2.odb flow/sct_top/eco3.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_guides.tcl flow/sct_top/eco_extract.tcl \
                           flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco3.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco3.odb: $(TOP_STAMPS)/eco3.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco3_extract \
	  ECO_INPUT=$(TOP_WORK)/eco2.odb ECO_SPEF=$(TOP_WORK)/eco3_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco3.tcl RUN_LOG_NAME_STEM=5_6_eco3 \
	  ECO_INPUT=$(TOP_WORK)/eco2.odb ECO_SPEF=$(TOP_WORK)/eco3_input.spef ECO_OUTPUT=$@.new $(TOP_ECO3_ARGS)
	$(call top_eco_reroute,5_6_eco3,eco3)
	mv $@.new $@
	touch $@

# Fourth repair round on the third one's extracted wires (eco4.tcl): a
# repeater at each tile output whose net is long and whose paths are short
# of ECO4_SETUP_WANT at SS, or whose net has a pin near the slew limit;
# then threshold-voltage swaps and hold repair, and the changed nets are
# routed again. Settings in settings/eco4.args, as for eco2.
TOP_ECO4_ARGS := ECO4_SETUP_WANT=20 ECO4_LENGTH_MIN=40 ECO4_SLEW_MARGIN=20 ECO4_SETUP_MARGIN=10 ECO4_HOLD_KEEP=10 ECO4_SEQUENCE=sizeup,vt_swap \
  ECO4_REPEATER_CELL=BUFx6f_ASAP7_75t_L
$(shell mkdir -p $(TOP_WORK)/settings && echo '$(TOP_ECO4_ARGS)' > $(TOP_WORK)/settings/eco4.args.new && \
  (cmp -s $(TOP_WORK)/settings/eco4.args.new $(TOP_WORK)/settings/eco4.args || \
   mv $(TOP_WORK)/settings/eco4.args.new $(TOP_WORK)/settings/eco4.args); \
  rm -f $(TOP_WORK)/settings/eco4.args.new)

$(TOP_STAMPS)/eco4.sha256: $(TOP_WORK)/eco3.odb flow/sct_top/eco4.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_extract.tcl flow/sct_top/hold_place.tcl \
                           flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco4.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco4.odb: $(TOP_STAMPS)/eco4.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_eco4_extract \
	  ECO_INPUT=$(TOP_WORK)/eco3.odb ECO_SPEF=$(TOP_WORK)/eco4_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco4.tcl RUN_LOG_NAME_STEM=5_7_eco4 \
	  ECO_INPUT=$(TOP_WORK)/eco3.odb ECO_SPEF=$(TOP_WORK)/eco4_input.spef ECO_OUTPUT=$@.new $(TOP_ECO4_ARGS)
	$(call top_eco_reroute,5_7_eco4,eco4)
	mv $@.new $@
	touch $@

# Fifth repair round: eco4.tcl again, with the same settings, on the fourth
# round's database and its own extracted wires. The fourth round's session
# reads its new repeater nets as lumped capacitance; this pass starts from
# their routed and extracted wires, so it sizes against the resistance that
# the fourth round could not see.
$(TOP_STAMPS)/eco5.sha256: $(TOP_WORK)/eco4.odb flow/sct_top/eco4.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_extract.tcl flow/sct_top/hold_place.tcl \
                           flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco4.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco5.odb: $(TOP_STAMPS)/eco5.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_8_eco5_extract \
	  ECO_INPUT=$(TOP_WORK)/eco4.odb ECO_SPEF=$(TOP_WORK)/eco5_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco4.tcl RUN_LOG_NAME_STEM=5_8_eco5 \
	  ECO_INPUT=$(TOP_WORK)/eco4.odb ECO_SPEF=$(TOP_WORK)/eco5_input.spef ECO_OUTPUT=$@.new $(TOP_ECO4_ARGS)
	$(call top_eco_reroute,5_8_eco5,eco5)
	mv $@.new $@
	touch $@

# Sixth repair round (eco6.tcl): a hold buffer at each tile input whose
# hold at FF is under ECO6_TILE_HOLD_WANT on the views; the nets on the
# paths under ECO6_SETUP_WANT at SS whose wire alone takes
# ECO6_WIRE_DELAY_MIN or more are routed again over their old course on
# ECO6_LAYERS, with no other cell changed. Settings in settings/eco6.args,
# as for eco2.
TOP_ECO6_ARGS := ECO6_SETUP_WANT=15 ECO6_WIRE_DELAY_MIN=15 ECO6_LENGTH_MIN=30 ECO6_LAYERS=M6,M7 ECO6_PATH_COUNT=2000 \
  ECO6_TILE_HOLD_WANT=15 ECO6_TILE_HOLD_SETUP_KEEP=100 ECO6_HOLD_CELL=BUFx2_ASAP7_75t_R
$(shell mkdir -p $(TOP_WORK)/settings && echo '$(TOP_ECO6_ARGS)' > $(TOP_WORK)/settings/eco6.args.new && \
  (cmp -s $(TOP_WORK)/settings/eco6.args.new $(TOP_WORK)/settings/eco6.args || \
   mv $(TOP_WORK)/settings/eco6.args.new $(TOP_WORK)/settings/eco6.args); \
  rm -f $(TOP_WORK)/settings/eco6.args.new)

$(TOP_STAMPS)/eco6.sha256: $(TOP_WORK)/eco5.odb flow/sct_top/eco6.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_extract.tcl \
                           flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco6.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco6.odb: $(TOP_STAMPS)/eco6.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_eco6_extract \
	  ECO_INPUT=$(TOP_WORK)/eco5.odb ECO_SPEF=$(TOP_WORK)/eco6_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco6.tcl RUN_LOG_NAME_STEM=5_9_eco6 \
	  ECO_INPUT=$(TOP_WORK)/eco5.odb ECO_SPEF=$(TOP_WORK)/eco6_input.spef ECO_OUTPUT=$@.new $(TOP_ECO6_ARGS)
	$(call top_eco_reroute,5_9_eco6,eco6)
	mv $@.new $@
	touch $@

# A round whose detailed route ended with markers has written its database
# with them and $@.new.markers (eco_route.tcl); that database is routed
# again in a session of its own (eco_reroute.tcl), which stops on markers.
define top_eco_reroute
	if [ -e $@.new.markers ]; then \
	  $(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_reroute.tcl RUN_LOG_NAME_STEM=$(1)_reroute \
	    ECO_INPUT=$@.new ECO_OUTPUT=$@.rerouted ECO_REROUTE_NAME=$(2)_reroute && \
	  mv $@.rerouted $@.new && rm -f $@.new.markers; \
	fi
endef

# Seventh repair round (eco7.tcl): on the paths under ECO7_SETUP_WANT at
# SS, up to ECO7_PATHS_PER_ENDPOINT to each endpoint, a repeater beside each
# driver whose output slew on a long wire is ECO7_REPEAT_SLEW or more, and
# the wires with less than half of their length on ECO7_LAYERS routed again
# there; the same for the nets within ECO7_SLEW_MARGIN of the slew limit.
# Settings in settings/eco7.args, as for eco2.
TOP_ECO7_ARGS := ECO7_SETUP_WANT=15 ECO7_WIRE_DELAY_MIN=15 ECO7_LENGTH_MIN=30 ECO7_LAYERS=M6,M7 ECO7_PATH_COUNT=5000 \
  ECO7_PATHS_PER_ENDPOINT=5 ECO7_REPEAT_SLEW=100 ECO7_REPEATER_CELL=BUFx6f_ASAP7_75t_SL ECO7_SLEW_MARGIN=20
$(shell mkdir -p $(TOP_WORK)/settings && echo '$(TOP_ECO7_ARGS)' > $(TOP_WORK)/settings/eco7.args.new && \
  (cmp -s $(TOP_WORK)/settings/eco7.args.new $(TOP_WORK)/settings/eco7.args || \
   mv $(TOP_WORK)/settings/eco7.args.new $(TOP_WORK)/settings/eco7.args); \
  rm -f $(TOP_WORK)/settings/eco7.args.new)

$(TOP_STAMPS)/eco7.sha256: $(TOP_WORK)/eco6.odb flow/sct_top/eco7.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_extract.tcl \
                           flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco7.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco7.odb: $(TOP_STAMPS)/eco7.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_10_eco7_extract \
	  ECO_INPUT=$(TOP_WORK)/eco6.odb ECO_SPEF=$(TOP_WORK)/eco7_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco7.tcl RUN_LOG_NAME_STEM=5_10_eco7 \
	  ECO_INPUT=$(TOP_WORK)/eco6.odb ECO_SPEF=$(TOP_WORK)/eco7_input.spef ECO_OUTPUT=$@.new $(TOP_ECO7_ARGS)
	$(call top_eco_reroute,5_10_eco7,eco7)
	mv $@.new $@
	touch $@

# Eighth repair round (eco8.tcl): a repeater halfway along the old route of
# each net with a load within ECO8_SLEW_MARGIN of the slew limit, or with a
# load on a path under ECO8_SETUP_WANT at SS behind ECO8_WIRE_DELAY_MIN of
# wire over at least ECO8_LENGTH_MIN um. Settings in settings/eco8.args, as
# for eco2.
TOP_ECO8_ARGS := ECO8_SETUP_WANT=10 ECO8_WIRE_DELAY_MIN=25 ECO8_LENGTH_MIN=60 ECO8_PATH_COUNT=5000 ECO8_PATHS_PER_ENDPOINT=5 \
  ECO8_REPEATER_CELL=BUFx6f_ASAP7_75t_SL ECO8_SLEW_MARGIN=10
$(shell mkdir -p $(TOP_WORK)/settings && echo '$(TOP_ECO8_ARGS)' > $(TOP_WORK)/settings/eco8.args.new && \
  (cmp -s $(TOP_WORK)/settings/eco8.args.new $(TOP_WORK)/settings/eco8.args || \
   mv $(TOP_WORK)/settings/eco8.args.new $(TOP_WORK)/settings/eco8.args); \
  rm -f $(TOP_WORK)/settings/eco8.args.new)

$(TOP_STAMPS)/eco8.sha256: $(TOP_WORK)/eco7.odb flow/sct_top/eco8.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_extract.tcl \
                           flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco8.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco8.odb: $(TOP_STAMPS)/eco8.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_11_eco8_extract \
	  ECO_INPUT=$(TOP_WORK)/eco7.odb ECO_SPEF=$(TOP_WORK)/eco8_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco8.tcl RUN_LOG_NAME_STEM=5_11_eco8 \
	  ECO_INPUT=$(TOP_WORK)/eco7.odb ECO_SPEF=$(TOP_WORK)/eco8_input.spef ECO_OUTPUT=$@.new $(TOP_ECO8_ARGS)
	$(call top_eco_reroute,5_11_eco8,eco8)
	mv $@.new $@
	touch $@

# Ninth repair round: eco4.tcl again, with the fourth round's settings, on
# the eighth round's database and its own extracted wires, as the fifth
# round did on the fourth's: with the long wires cut, what is left on the
# failing paths is gates that sizing and threshold-voltage swaps can speed.
$(TOP_STAMPS)/eco9.sha256: $(TOP_WORK)/eco8.odb flow/sct_top/eco4.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_extract.tcl flow/sct_top/hold_place.tcl \
                           flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco4.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco9.odb: $(TOP_STAMPS)/eco9.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_12_eco9_extract \
	  ECO_INPUT=$(TOP_WORK)/eco8.odb ECO_SPEF=$(TOP_WORK)/eco9_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco4.tcl RUN_LOG_NAME_STEM=5_12_eco9 \
	  ECO_INPUT=$(TOP_WORK)/eco8.odb ECO_SPEF=$(TOP_WORK)/eco9_input.spef ECO_OUTPUT=$@.new $(TOP_ECO4_ARGS)
	$(call top_eco_reroute,5_12_eco9,eco9)
	mv $@.new $@
	touch $@

# Tenth repair round (eco10.tcl): a delay buffer (ECO10_DELAY_CELL) at the
# clock pin of each flip-flop whose data input is under ECO10_SETUP_WANT at
# SS, if its hold at FF is at least ECO10_HOLD_MIN and the paths it
# launches have ECO10_OUT_SETUP_MIN of setup; a flip-flop whose hold would
# fall under ECO10_HOLD_KEEP loses its buffer again, and with none left the
# input is passed on. Settings in settings/eco10.args, as for eco2.
TOP_ECO10_ARGS := ECO10_SETUP_WANT=10 ECO10_HOLD_MIN=12 ECO10_HOLD_KEEP=4 ECO10_OUT_SETUP_MIN=100 \
  ECO10_DELAY_CELL=BUFx2_ASAP7_75t_SL
$(shell mkdir -p $(TOP_WORK)/settings && echo '$(TOP_ECO10_ARGS)' > $(TOP_WORK)/settings/eco10.args.new && \
  (cmp -s $(TOP_WORK)/settings/eco10.args.new $(TOP_WORK)/settings/eco10.args || \
   mv $(TOP_WORK)/settings/eco10.args.new $(TOP_WORK)/settings/eco10.args); \
  rm -f $(TOP_WORK)/settings/eco10.args.new)

$(TOP_STAMPS)/eco10.sha256: $(TOP_WORK)/eco9.odb flow/sct_top/eco10.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_extract.tcl \
                            flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco10.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco10.odb: $(TOP_STAMPS)/eco10.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_13_eco10_extract \
	  ECO_INPUT=$(TOP_WORK)/eco9.odb ECO_SPEF=$(TOP_WORK)/eco10_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco10.tcl RUN_LOG_NAME_STEM=5_13_eco10 \
	  ECO_INPUT=$(TOP_WORK)/eco9.odb ECO_SPEF=$(TOP_WORK)/eco10_input.spef ECO_OUTPUT=$@.new $(TOP_ECO10_ARGS)
	$(call top_eco_reroute,5_13_eco10,eco10)
	mv $@.new $@
	touch $@

# Eleventh repair round (eco11.tcl): the buffers and inverters that drive
# nothing, but for the tree's dummy loads, are removed, and the nets that fed
# them routed again in guides from their old wires. It needs no extraction
# before it.
$(TOP_STAMPS)/eco11.sha256: $(TOP_WORK)/eco10.odb flow/sct_top/eco11.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/flow.sdc \
                            constraints/sct_top.func.sdc tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco11.odb: $(TOP_STAMPS)/eco11.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco11.tcl RUN_LOG_NAME_STEM=5_14_eco11 \
	  ECO_INPUT=$(TOP_WORK)/eco10.odb ECO_OUTPUT=$@.new
	$(call top_eco_reroute,5_14_eco11,eco11)
	mv $@.new $@
	touch $@

# Twelfth repair round: eco4.tcl again, on the eleventh round's database,
# its own extracted wires and the tile's views. The tree and the rounds
# before it take the tile's views as they stand when they run; this round
# waits on their content, so that a tile change that keeps its abstract
# re-times the top here and repairs what it moves, without a new tree.
$(TOP_STAMPS)/eco12.sha256: $(TOP_WORK)/eco11.odb flow/sct_top/eco4.tcl flow/sct_top/eco_route.tcl flow/sct_top/eco_reroute.tcl flow/sct_top/eco_extract.tcl flow/sct_top/hold_place.tcl \
                            flow/sct_top/flow.sdc constraints/sct_top.func.sdc $(TOP_WORK)/settings/eco4.args \
                            $(TOP_WORK)/stamps/tile_views.sha256 tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco12.odb: $(TOP_STAMPS)/eco12.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_15_eco12_extract \
	  ECO_INPUT=$(TOP_WORK)/eco11.odb ECO_SPEF=$(TOP_WORK)/eco12_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco4.tcl RUN_LOG_NAME_STEM=5_15_eco12 \
	  ECO_INPUT=$(TOP_WORK)/eco11.odb ECO_SPEF=$(TOP_WORK)/eco12_input.spef ECO_OUTPUT=$@.new $(TOP_ECO4_ARGS)
	$(call top_eco_reroute,5_15_eco12,eco12)
	mv $@.new $@
	touch $@

# Thirteenth and last repair round (eco13.tcl): a buffer beside each clock
# pin of a register, latch or clock gate whose slew at TT reads over
# ECO13_SLEW_WANT (ps) on the twelfth round's extracted wires, the
# specification's 60 ps less a margin for the clock net that is routed
# again, and a delay cell (ECO13_HOLD_CELL) at the input of such a
# register whose hold at FF falls under ECO13_HOLD_KEEP (ps) with its
# buffer; with none, the input is passed on. Settings in
# settings/eco13.args, as for eco2.
TOP_ECO13_ARGS := ECO13_SLEW_WANT=54 ECO13_CLOCK_CELL=BUFx4_ASAP7_75t_L ECO13_HOLD_KEEP=5 ECO13_HOLD_CELL=BUFx2_ASAP7_75t_R
$(shell mkdir -p $(TOP_WORK)/settings && echo '$(TOP_ECO13_ARGS)' > $(TOP_WORK)/settings/eco13.args.new && \
  (cmp -s $(TOP_WORK)/settings/eco13.args.new $(TOP_WORK)/settings/eco13.args || \
   mv $(TOP_WORK)/settings/eco13.args.new $(TOP_WORK)/settings/eco13.args); \
  rm -f $(TOP_WORK)/settings/eco13.args.new)

$(TOP_STAMPS)/eco13.sha256: $(TOP_WORK)/eco12.odb flow/sct_top/eco13.tcl flow/sct_top/clock_eco.tcl flow/sct_top/eco_route.tcl \
                            flow/sct_top/eco_reroute.tcl flow/sct_top/eco_extract.tcl flow/sct_top/flow.sdc constraints/sct_top.func.sdc \
                            $(TOP_WORK)/settings/eco13.args tile_backend_force
	$(content_stamp)

$(TOP_WORK)/eco13.odb: $(TOP_STAMPS)/eco13.sha256
	rm -f $@.new.markers
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_16_eco13_extract \
	  ECO_INPUT=$(TOP_WORK)/eco12.odb ECO_SPEF=$(TOP_WORK)/eco13_input.spef
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/eco13.tcl RUN_LOG_NAME_STEM=5_16_eco13 \
	  ECO_INPUT=$(TOP_WORK)/eco12.odb ECO_SPEF=$(TOP_WORK)/eco13_input.spef ECO_OUTPUT=$@.new $(TOP_ECO13_ARGS)
	$(call top_eco_reroute,5_16_eco13,eco13)
	mv $@.new $@
	touch $@

# Final database, netlist, SPEF and GDS, with the tiles' GDS merged in
$(TOP_STAMPS)/final.sha256: $(TOP_WORK)/eco13.odb $(TOP_WORK)/settings/final.mk flow/sct_top/final_rc.tcl \
                            $(TILE_WORK)/final.gds tile_backend_force
	$(content_stamp)

$(TOP_WORK)/final.odb: $(TOP_STAMPS)/final.sha256
	cp $(TOP_WORK)/eco13.odb $(TOP_BACKEND_RESULTS)/5_route.odb
	cp $(TOP_WORK)/routed.sdc $(TOP_BACKEND_RESULTS)/5_route.sdc
	$(TOP_BACKEND_ORFS) do-finish
	$(TOP_BACKEND_ORFS) do-gds
	cp $(TOP_BACKEND_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	cp $(TOP_BACKEND_RESULTS)/6_final.v $(TOP_WORK)/final.v
	cp $(TOP_BACKEND_RESULTS)/6_final.sdc $(TOP_WORK)/final.sdc
	cp $(TOP_BACKEND_RESULTS)/6_final.spef $(TOP_WORK)/final.spef
	cp $(TOP_BACKEND_RESULTS)/6_final.odb $@
	$(call top_stage_report,final,$@)

$(TOP_WORK)/final.gds $(TOP_WORK)/final.v: $(TOP_WORK)/final.odb

# Hand-off views of the top: LEF and Liberty at SS, TT and FF, one session a
# corner, from the SDC without driving cells. The tiles' view of the same
# corner replaces the slow one that the configuration names.
TOP_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
TOP_VIEWS := $(TOP_WORK)/views
top_views = $(TOP_VIEWS)/sct_top_ss.lib $(TOP_VIEWS)/sct_top_tt.lib $(TOP_VIEWS)/sct_top_ff.lib
top-views: $(top_views)

$(TOP_STAMPS)/views.sha256: $(TOP_WORK)/final.odb $(TOP_WORK)/final.spef flow/sct_tile/views.tcl constraints/sct_top.func.sdc \
                            $(TOP_WORK)/stamps/tile_views.sha256 tile_backend_force
	$(content_stamp)

$(top_views): $(TOP_VIEWS)/sct_top_%.lib: $(TOP_STAMPS)/views.sha256
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_tile/views.tcl RUN_LOG_NAME_STEM=final_view_$* \
	  CORNERS= CORNER=$(VIEW_CORNER_$*) SDC_NO_DRIVER=1 VIEW_CORNER=$* VIEW_ODB=$(TOP_WORK)/final.odb VIEW_SPEF=$(TOP_WORK)/final.spef \
	  VIEW_DIR=$(TOP_VIEWS) ADDITIONAL_LIBS='$(TOP_SRAM_LIB) $(TILE_VIEWS)/sct_tile_$*.lib'
	test -s $@

# Clock arrivals of the top stage by stage on one database, a diagnosis and
# no check (scripts/clock_path_probe.tcl, which says what it prints):
#   make top-clock-probe PROBE_DB=file.odb PROBE_SPEF=file.spef|none \
#     PROBE_PINS='g_tile[10].tile/clk clkbuf_0_clk_regs/A' [TILE_VIEWS=dir]
PROBE_SPEF ?= none
PROBE_PINS ?=
.PHONY: top-clock-probe
top-clock-probe:
	@test -s "$(PROBE_DB)" || { echo "top-clock-probe: PROBE_DB '$(PROBE_DB)' is not a file"; exit 1; }
	$(TOP_ORFS) NUM_CORES=1 FLOW_VARIANT=probe run RUN_SCRIPT=$(CURDIR)/scripts/clock_path_probe.tcl \
	  RUN_LOG_NAME_STEM=clock_probe PROBE_DB=$(PROBE_DB) PROBE_SPEF=$(PROBE_SPEF) PROBE_PINS='$(PROBE_PINS)'

# Clock sink arrivals on extracted wires against placement estimates under
# several clock wire settings, a diagnosis and no check
# (scripts/clock_rc_fit.tcl):
#   make top-clock-rcfit PROBE_DB=file.odb PROBE_SPEF=file.spef RC_SETTINGS='layer:M5 rc:0.05:0.14'
RC_SETTINGS ?= layer:M5 layer:M4 layer:M3 layer:M2 rc:0.0514:0.1445
.PHONY: top-clock-rcfit
top-clock-rcfit:
	@test -s "$(PROBE_DB)" || { echo "top-clock-rcfit: PROBE_DB '$(PROBE_DB)' is not a file"; exit 1; }
	@test -s "$(PROBE_SPEF)" || { echo "top-clock-rcfit: PROBE_SPEF '$(PROBE_SPEF)' is not a file"; exit 1; }
	$(TOP_ORFS) NUM_CORES=1 FLOW_VARIANT=probe run RUN_SCRIPT=$(CURDIR)/scripts/clock_rc_fit.tcl \
	  RUN_LOG_NAME_STEM=clock_rcfit PROBE_DB=$(PROBE_DB) PROBE_SPEF=$(PROBE_SPEF) RC_SETTINGS='$(RC_SETTINGS)'

# The register tree clocked later by WHATIF_STEPS delay buffers, in one
# session and without routing: the DR-11 gap and the worst slack by path
# class, a diagnosis and no check (scripts/clock_root_whatif.tcl):
#   make top-clock-whatif PROBE_DB=file.odb PROBE_SPEF=file.spef WHATIF_STEPS=2
PROBE_SDC ?= $(CURDIR)/constraints/sct_top.func.sdc
WHATIF_STEPS ?= 0
.PHONY: top-clock-whatif
top-clock-whatif:
	@test -s "$(PROBE_DB)" || { echo "top-clock-whatif: PROBE_DB '$(PROBE_DB)' is not a file"; exit 1; }
	@test -s "$(PROBE_SPEF)" || { echo "top-clock-whatif: PROBE_SPEF '$(PROBE_SPEF)' is not a file"; exit 1; }
	$(TOP_ORFS) NUM_CORES=1 FLOW_VARIANT=probe run RUN_SCRIPT=$(CURDIR)/scripts/clock_root_whatif.tcl \
	  RUN_LOG_NAME_STEM=clock_whatif_$(WHATIF_STEPS) PROBE_DB=$(PROBE_DB) PROBE_SPEF=$(PROBE_SPEF) \
	  PROBE_SDC=$(PROBE_SDC) WHATIF_STEPS=$(WHATIF_STEPS)
