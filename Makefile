# Markdorf-SCT implementation on OpenROAD-flow-scripts (asap7)

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := $(CURDIR)/build

# The platform's own list is replaced on the command line, where it takes
# effect. DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Tile
TILE_WORK := $(BUILD)/sct_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/sct_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/sct_tile/base
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sct_tile/config.mk WORK_HOME=$(TILE_WORK)

# Each stage reruns when its inputs, its own scripts or its own section of
# the block's config.mk change. A section runs from one of the headers below
# to the next, comments and all. Its text is kept under build/ and rewritten
# only when it differs, so its date marks the last real change.
CONFIG_SECTIONS := sct_[a-z]+ on OpenROAD-flow-scripts, asap7|Sources|Libraries and corners|Synthesis|Floorplan|Placement|Timing repair|Clock tree|Global route|Detailed route|Finishing
define stage_settings
$(shell mkdir -p $(2) && awk '/^# ($(CONFIG_SECTIONS))$$/ {keep = ($$0 ~ /$(3)/)} keep' $(1) > $(2)/$(4).new && \
  (cmp -s $(2)/$(4).new $(2)/$(4) || mv $(2)/$(4).new $(2)/$(4)); rm -f $(2)/$(4).new)
endef

TILE_CONFIG := flow/sct_tile/config.mk
$(call stage_settings,$(TILE_CONFIG),$(TILE_WORK)/settings,OpenROAD|Sources|Libraries|Synthesis,synth.mk)
$(call stage_settings,$(TILE_CONFIG),$(TILE_WORK)/settings,Floorplan,floorplan.mk)
$(call stage_settings,$(TILE_CONFIG),$(TILE_WORK)/settings,Placement|Timing repair,place.mk)

TILE_RTL := rtl/sct_pkg.sv $(wildcard rtl/sct_tile*.sv) rtl/sct_mod_add.sv rtl/sct_mod_sub.sv \
            rtl/sct_mod_mul.sv rtl/sct_handshake.sv rtl/sct_sync.sv flow/lib/sct_clock_gate.v
TILE_SETUP := $(TILE_WORK)/settings/synth.mk flow/sct_tile/setup.tcl flow/sct_tile/flow.sdc \
              constraints/sct_tile.func.sdc
TILE_SYNTH_HOOKS := flow/sct_tile/post_synth.tcl flow/lib/scan.tcl flow/lib/vt.tcl
TILE_FLOORPLAN_HOOKS := flow/sct_tile/floorplan.tcl flow/sct_tile/pdn.tcl flow/lib/pins.tcl flow/lib/regions.tcl
TILE_PLACE_HOOKS := flow/sct_tile/scan_stitch.tcl flow/lib/scan.tcl flow/lib/supply_connect.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-report
tile-synth: $(TILE_WORK)/synth.v
tile-floorplan: $(TILE_WORK)/floorplan.odb
tile-place: $(TILE_WORK)/placed.odb

# The front stages wait on content stamps (content_stamp, mk/tile_backend.mk),
# as the back end does, so that a checkout laid anew reruns none of them.
$(TILE_WORK)/stamps/synth.sha256: $(TILE_RTL) $(TILE_SETUP) $(TILE_SYNTH_HOOKS) tile_backend_force
	$(content_stamp)

$(TILE_WORK)/synth.v: $(TILE_WORK)/stamps/synth.sha256
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	cp $(TILE_RESULTS)/1_2_yosys.v $@

$(TILE_WORK)/stamps/floorplan.sha256: $(TILE_WORK)/synth.v $(TILE_WORK)/settings/floorplan.mk $(TILE_FLOORPLAN_HOOKS) \
                                      tile_backend_force
	$(content_stamp)

$(TILE_WORK)/floorplan.odb: $(TILE_WORK)/stamps/floorplan.sha256
	$(TILE_ORFS) do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $@

$(TILE_WORK)/stamps/place.sha256: $(TILE_WORK)/floorplan.odb $(TILE_WORK)/settings/place.mk $(TILE_PLACE_HOOKS) tile_backend_force
	$(content_stamp)

$(TILE_WORK)/placed.odb: $(TILE_WORK)/stamps/place.sha256
	$(TILE_ORFS) do-place
	cp $(TILE_RESULTS)/3_place.odb $@
	cp $(TILE_RESULTS)/3_place.sdc $(TILE_WORK)/placed.sdc
	ODB_FILE=$@ VERILOG_FILE=$(TILE_WORK)/placed.v openroad -no_splash -exit $(FLOW_HOME)/scripts/write_verilog.tcl
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_ODB=$(TILE_WORK)/placed.odb REPORT_SDC=$(CURDIR)/flow/sct_tile/flow.sdc

tile-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_ODB=$(TILE_WORK)/placed.odb REPORT_SDC=$(CURDIR)/flow/sct_tile/flow.sdc

# Views of the placed tile for the top, one session per corner. The SDC is
# read without driving cells, which the timing model would count into every
# arc. The slow session also writes the abstract LEF.
TILE_VIEWS := $(TILE_WORK)/views
VIEW_CORNER_ss := WC
VIEW_CORNER_tt := TC
VIEW_CORNER_ff := BC

.PHONY: tile-views
tile-views: $(TILE_VIEWS)/sct_tile_ss.lib $(TILE_VIEWS)/sct_tile_tt.lib $(TILE_VIEWS)/sct_tile_ff.lib

$(TILE_VIEWS)/sct_tile_%.lib: $(TILE_WORK)/placed.odb flow/lib/abstract.tcl constraints/sct_tile.func.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=view_$* \
	  CORNERS= CORNER=$(VIEW_CORNER_$*) SDC_NO_DRIVER=1 VIEW_CORNER=$* VIEW_ODB=$< VIEW_DIR=$(TILE_VIEWS)

$(TILE_VIEWS)/sct_tile.lef: $(TILE_VIEWS)/sct_tile_ss.lib

# Layout picture of the placed tile
.PHONY: tile-picture
tile-picture: $(TILE_WORK)/placed.png

$(TILE_WORK)/placed.png: $(TILE_WORK)/placed.odb flow/lib/layout_picture.tcl flow/lib/layout_picture.py
	PICTURE_ODB=$< PICTURE_DUMP=$(TILE_WORK)/placed.outline openroad -no_splash -exit flow/lib/layout_picture.tcl
	klayout -zz -rd dump=$(TILE_WORK)/placed.outline -rd image=$@ -r flow/lib/layout_picture.py

# Floorplan and scan targets of the placed tile
.PHONY: tile-check
tile-check: $(TILE_WORK)/placed.odb
	BLOCK=sct_tile ODB=$(TILE_WORK)/placed.odb FLOORPLAN_ODB=$(TILE_WORK)/floorplan.odb \
	  CONFIG=flow/sct_tile/config.mk NETLIST=$(TILE_WORK)/synth.v \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
	python3 scripts/vt_mix.py $(TILE_WORK)/placed.v

# Landing checks: the tile through global placement, each mode's SDC on the
# placed design, then the floorplan and scan targets
STA_NOT_FOUND := STA-03(49|5[0-9]|6[0-9])|STA-0471|STA-0452
.PHONY: ci
ci: $(TILE_WORK)/placed.odb
	@for mode in func shift; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode \
	    CHECK_ODB=$(TILE_WORK)/placed.odb CHECK_SDC=$(CURDIR)/constraints/sct_tile.$$mode.sdc CHECK_MODE=$$mode || exit 1; \
	  if grep -En '$(STA_NOT_FOUND)' $(TILE_WORK)/logs/asap7/sct_tile/base/ci_$$mode.log; then \
	    echo "CHECK FAIL: constraints/sct_tile.$$mode.sdc names objects that do not exist"; exit 1; fi; \
	done
	$(MAKE) --no-print-directory tile-check

# Top
TOP_WORK := $(BUILD)/sct_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/sct_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sct_top/config.mk WORK_HOME=$(TOP_WORK) SCT_TILE_VIEWS=$(TILE_VIEWS)

TOP_CONFIG := flow/sct_top/config.mk
$(call stage_settings,$(TOP_CONFIG),$(TOP_WORK)/settings,OpenROAD|Sources|Libraries|Synthesis,synth.mk)
$(call stage_settings,$(TOP_CONFIG),$(TOP_WORK)/settings,Floorplan,floorplan.mk)
$(call stage_settings,$(TOP_CONFIG),$(TOP_WORK)/settings,Placement,place.mk)

TOP_RTL := rtl/sct_pkg.sv $(wildcard rtl/sct_top*.sv) rtl/sct_sram.sv rtl/sct_mod_add.sv rtl/sct_handshake.sv \
           rtl/sct_sync.sv rtl/sct_reset_sync.sv flow/lib/sct_clock_gate.v
TOP_SETUP := $(TOP_WORK)/settings/synth.mk flow/sct_top/setup.tcl flow/sct_top/flow.sdc constraints/sct_top.func.sdc
TOP_SYNTH_HOOKS := flow/sct_top/post_synth.tcl flow/lib/scan.tcl flow/lib/vt.tcl
TOP_FLOORPLAN_HOOKS := flow/sct_top/floorplan.tcl flow/sct_top/pdn.tcl flow/lib/pins.tcl flow/lib/regions.tcl
TOP_PLACE_HOOKS := flow/sct_top/scan_stitch.tcl flow/lib/scan.tcl flow/lib/supply_connect.tcl \
                   flow/sct_top/pre_detail_place.tcl flow/sct_top/place_repair.tcl

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_WORK)/synth.v
top-floorplan: $(TOP_WORK)/floorplan.odb
top-place: $(TOP_WORK)/placed.odb

# The top takes the tile's views by their content. Synthesis maps only the
# top's own logic, with the tile as a black box, so it waits on the tile's
# abstract alone. Placement, the tree and the first eleven repair rounds
# read the views as they stand when they run. A tile change that keeps its
# abstract reruns the twelfth round, which re-times the top on the new
# views and repairs what they move, and the stages after it.
$(TOP_WORK)/stamps/tile_abstract.sha256: $(TILE_VIEWS)/sct_tile.lef tile_backend_force
	$(content_stamp)

$(TOP_WORK)/stamps/tile_views.sha256: $(TILE_VIEWS)/sct_tile.lef $(TILE_VIEWS)/sct_tile_ss.lib \
                                      $(TILE_VIEWS)/sct_tile_ff.lib $(TILE_VIEWS)/sct_tile_tt.lib tile_backend_force
	$(content_stamp)

$(TOP_WORK)/stamps/synth.sha256: $(TOP_RTL) $(TOP_SETUP) $(TOP_SYNTH_HOOKS) $(TOP_WORK)/stamps/tile_abstract.sha256 \
                                 tile_backend_force
	$(content_stamp)

$(TOP_WORK)/synth.v: $(TOP_WORK)/stamps/synth.sha256
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_WORK)/stamps/floorplan.sha256: $(TOP_WORK)/synth.v $(TOP_WORK)/settings/floorplan.mk $(TOP_FLOORPLAN_HOOKS) \
                                     tile_backend_force
	$(content_stamp)

$(TOP_WORK)/floorplan.odb: $(TOP_WORK)/stamps/floorplan.sha256
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP_WORK)/stamps/place.sha256: $(TOP_WORK)/floorplan.odb $(TOP_WORK)/settings/place.mk $(TOP_PLACE_HOOKS) tile_backend_force
	$(content_stamp)

$(TOP_WORK)/placed.odb: $(TOP_WORK)/stamps/place.sha256
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sct_top/place_repair.tcl RUN_LOG_NAME_STEM=place_repair \
	  REPAIR_ODB=$(TOP_RESULTS)/3_place.odb REPAIR_SDC=$(CURDIR)/constraints/sct_top.func.sdc REPAIR_OUT=$@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_ODB=$@ REPORT_SDC=$(CURDIR)/constraints/sct_top.func.sdc

include mk/check.mk

include mk/tile_backend.mk

include mk/top_backend.mk

# Project checks of the final databases, outside CI
include mk/physical.mk
include mk/ir.mk
include mk/scan_final.mk
include mk/flat.mk

include mk/signoff.mk

# Floorplan and scan targets of the placed top
.PHONY: top-check
top-check: $(TOP_WORK)/placed.odb
	BLOCK=sct_top ODB=$(TOP_WORK)/placed.odb CONFIG=flow/sct_top/config.mk NETLIST=$(TOP_WORK)/synth.v \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
