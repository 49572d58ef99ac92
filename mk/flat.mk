# Flat timing of sct_top with all 16 tiles expanded, from both levels' final netlists and SPEF

FLAT_OUT := $(BUILD)/flat
FLAT_CASES := tests/cases/flat_timing
FLAT_SCRIPTS := scripts/flat_timing.py scripts/flat_timing.tcl scripts/spef_stitch.py

.PHONY: flat-timing flat-timing-selftest

# OpenSTA keeps one side of a net that passes a tile pin, so the top's SPEF and the
# tile's are joined into one flat SPEF first (0.44 GB with a placement-estimated top).
$(FLAT_OUT)/flat.spef: $(TOP_WORK)/final.spef $(TILE_WORK)/final.spef scripts/spef_stitch.py
	python3 scripts/spef_stitch.py --top $(TOP_WORK)/final.spef --tile $(TILE_WORK)/final.spef --out $@

flat-timing: $(TOP_WORK)/final.v $(TILE_WORK)/final.v $(FLAT_OUT)/flat.spef \
             $(FLAT_SCRIPTS) constraints/sct_top.func.sdc constraints/sct_top.shift.sdc \
             constraints/sct_tile.func.sdc constraints/sct_tile.shift.sdc
	python3 scripts/flat_timing.py --top-netlist $(TOP_WORK)/final.v --tile-netlist $(TILE_WORK)/final.v \
	  --flat-spef $(FLAT_OUT)/flat.spef --out $(FLAT_OUT)

# Each case must fail, and for its own reason. The last two read the routed tile into
# all 16 instances and take about three minutes each: tile_7_unannotated with tile 7's
# SPEF left empty, tile_exception_no_pin with a tile exception whose pin pattern
# matches nothing (on the self-test's two clocks alone, tests/cases/flat_timing/clocks.sdc). The
# tile's files are read where they are and not made prerequisites, so that a self-test
# never starts a stage of the tile's flow.
FLAT_SELFTEST := $(FLAT_OUT)/selftest
FLAT_EMPTY_7 := $(foreach index,0 1 2 3 4 5 6,$(TILE_WORK)/final.spef) $(FLAT_CASES)/empty.spef \
                $(foreach index,8 9 10 11 12 13 14 15,$(TILE_WORK)/final.spef)

define flat_expect_failure
	@mkdir -p $(FLAT_SELFTEST)
	@if python3 scripts/flat_timing.py --modes func --corners ss --out $(FLAT_SELFTEST)/$(1) $(2) \
	    > $(FLAT_SELFTEST)/$(1).log 2>&1; then \
	  echo "flat-timing-selftest: $(1) passed, it must fail"; exit 1; fi
	@grep -qF '$(3)' $(FLAT_SELFTEST)/$(1).log || \
	  { echo "flat-timing-selftest: $(1) failed without '$(3)', see $(FLAT_SELFTEST)/$(1).log"; exit 1; }
	@echo "flat-timing-selftest: $(1) fails as it must ($(3))"
endef

# The stitch case joins two tiles of stitch_tile.spef to stitch_top.spef and must give
# stitch_joined.spef exactly. Without the tile's net at port y_out it must fail.
FLAT_STITCH := python3 scripts/spef_stitch.py --top $(FLAT_CASES)/stitch_top.spef \
               --instances 'g_tile[0].tile' 'g_tile[1].tile'

flat-timing-selftest: $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT_SELFTEST)
	$(FLAT_STITCH) --tile $(FLAT_CASES)/stitch_tile.spef --out $(FLAT_SELFTEST)/stitch_joined.spef
	diff $(FLAT_CASES)/stitch_joined.spef $(FLAT_SELFTEST)/stitch_joined.spef
	@echo "flat-timing-selftest: stitch_joined gives the expected joined nets"
	@if $(FLAT_STITCH) --tile $(FLAT_CASES)/stitch_tile_no_port.spef --out $(FLAT_SELFTEST)/stitch_no_port.spef \
	    > $(FLAT_SELFTEST)/stitch_no_port.log 2>&1; then \
	  echo "flat-timing-selftest: stitch_no_port passed, it must fail"; exit 1; fi
	@grep -qF 'has no net at port y_out' $(FLAT_SELFTEST)/stitch_no_port.log || \
	  { echo "flat-timing-selftest: stitch_no_port failed without 'has no net at port y_out'"; exit 1; }
	@echo "flat-timing-selftest: stitch_no_port fails as it must (has no net at port y_out)"
	$(call flat_expect_failure,missing_top_spef,--top-netlist $(FLAT_CASES)/sct_top_tiles.v \
	  --tile-netlist $(TILE_WORK)/final.v --tile-spef $(TILE_WORK)/final.spef \
	  --top-spef $(FLAT_CASES)/absent.spef,missing input $(FLAT_CASES)/absent.spef)
	$(call flat_expect_failure,no_tile_module,--top-netlist $(FLAT_CASES)/sct_top_tiles.v \
	  --tile-netlist $(FLAT_CASES)/no_tile.v --tile-spef $(TILE_WORK)/final.spef \
	  --top-spef $(FLAT_CASES)/empty.spef,is not an expanded sct_tile)
	$(call flat_expect_failure,tile_7_unannotated,--top-netlist $(FLAT_CASES)/sct_top_tiles.v \
	  --tile-netlist $(TILE_WORK)/final.v --tile-spef $(FLAT_EMPTY_7) \
	  --top-spef $(FLAT_CASES)/empty.spef,tile drivers without parasitics: g_tile[7].tile)
	$(call flat_expect_failure,tile_exception_no_pin,--top-netlist $(FLAT_CASES)/sct_top_tiles.v \
	  --tile-netlist $(TILE_WORK)/final.v --tile-spef $(TILE_WORK)/final.spef \
	  --top-spef $(FLAT_CASES)/empty.spef --sdc $(FLAT_CASES)/clocks.sdc \
	  --tile-sdc $(FLAT_CASES)/tile_no_pin.sdc,no_such_register*/D matches no pin)
	@echo "flat-timing-selftest: every bad input was caught"
