# Landing checks, run by .ci/run: model, benches and mutants at both levels,
# the latency report, the four-state reset check, the tile through global placement with its
# floorplan, scan and constraint checks, and the early sign-off of each level.

SIGNOFF_CORES ?= 8
CHECK_OUT := $(BUILD)/check

.PHONY: check check-model check-function check-assertions check-latency check-xprop check-tile-flow check-scan check-early

check: check-model check-function check-assertions check-latency check-xprop check-tile-flow check-scan check-early
	@echo "check: every landing check passed"

# reference model and its vectors
check-model:
	python3 -m pytest -q model
	python3 -m model.generate
	git diff --exit-code --stat -- tests/cases

# benches on the RTL, coverage and mutants, at both levels
check-function:
	signoff run signoff/sct_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/sct_tile.function
	signoff run signoff/sct_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/sct_top.function

# both benches with the RTL's latency and hazard assertions enabled
check-assertions:
	scripts/bench_assert.sh sct_tile $(CHECK_OUT)/assert/sct_tile
	scripts/bench_assert.sh sct_top $(CHECK_OUT)/assert/sct_top
	scripts/bench_assert_selftest.sh

# the challenge and round-sum latencies against their budgets, and the
# report fails on smaller budgets
check-latency: latency-report latency-selftest

# no unknown control output after reset, and the check fails on a bad copy
check-xprop:
	scripts/xprop.sh $(CHECK_OUT)/xprop
	scripts/xprop_selftest.sh

# the tile through global placement, with the flow's own checks
check-tile-flow: ci
	@mkdir -p $(CHECK_OUT)
	@if BLOCK=sct_tile ODB=$(TILE_WORK)/placed.odb FLOORPLAN_ODB=$(TILE_WORK)/floorplan.odb \
	  CONFIG=tests/cases/check_floorplan/sct_tile_bad.mk NETLIST=$(TILE_WORK)/synth.v \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECK_OUT)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad configuration"; exit 1; fi
	@echo "check_floorplan fails on tests/cases/check_floorplan/sct_tile_bad.mk, as it must"

# every scan chain of the placed tile shifts
check-scan: $(TILE_WORK)/placed.odb
	python3 scripts/scan_shift.py $(TILE_WORK)/placed.v --chains $(TILE_RESULTS)/scan_chains.txt --out $(CHECK_OUT)/scan
	python3 scripts/scan_shift.py $(TILE_WORK)/placed.v --chains $(TILE_RESULTS)/scan_chains.txt --out $(CHECK_OUT)/scan_selftest --self-test

# constraints and taps of each level before routing
check-early: tile-views $(TILE_WORK)/placed.odb $(TOP_WORK)/synth.v
	signoff run signoff/sct_tile.toml --early $(TILE_WORK)/placed.odb -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/sct_tile.early
	signoff run signoff/sct_top.toml --early $(TOP_WORK)/synth.v -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/sct_top.early
