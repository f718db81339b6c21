include tools/tools.mk

# A design's file lists, read from its JSON description.
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' designs/$(1).json)

-include flow/layout.mk
-include flow/handoff.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

# SOURCES
TILE_RTL := $(call design_list,rast_tile,["files"])
CORE_RTL := $(call design_list,rast_core,["files"])
BENCH_FILES := $(call design_list,rast_core,["bench"]["files"])
# One tile on its north memories, as the top wires them
TILE_BENCH_FILES := $(TILE_RTL) rtl/common/rast_regfile.sv rtl/top/rast_tile_mem.sv models/fakeregfile_128x64.sv \
	tb/rast_sim_pkg.sv tb/rast_model_pkg.sv tb/rast_tile_tb.sv
MODELS := models/fakeregfile_128x64.sv models/fakeram_256x128.sv

# OUTPUTS
SYNTH_DIR := build/synth
TILE_NETLIST := $(SYNTH_DIR)/rast_tile/rast_tile.v
CORE_NETLIST := $(SYNTH_DIR)/rast_core/rast_core.v
TILE_PLACED_DEF ?= build/layout/rast_tile/3_place.def
TILE_PLACED_NETLIST ?= build/layout/rast_tile/3_place.v

BENCH_CHECKS := lock,design,bench,coverage,mutants

# Share of SLVT cells in a synthesized netlist, in percent.
SLVT_LIMIT := 25

.PHONY: ci tools synth-tile synth-core lint bench sim equiv-tile early-tile early-core early-core-2x4 check-vt check-vt-routed signoff clean

# SYNTHESIS
synth-tile: $(TILE_NETLIST)
synth-core: $(CORE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) constraints/rast_tile.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,rast_tile,$(@D),constraints/rast_tile.func.sdc,$(TILE_RTL),,rst_n,)

# The tile is hardened apart, so the top is built around it as a black box.
$(CORE_NETLIST): $(CORE_RTL) constraints/rast_core.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,rast_core,$(@D),constraints/rast_core.func.sdc,$(CORE_RTL),rast_tile,,$(MACRO_LIBS))

# VT MIX
# Other netlists, such as routed ones, can be given. Tap, filler and decap
# cells are left out of the count, since a routed netlist holds tens of
# thousands of them and they carry no logic.
CHECK_VT_NETLISTS ?= $(TILE_NETLIST) $(CORE_NETLIST)

check-vt: $(CHECK_VT_NETLISTS)
	@for netlist in $^; do \
	  awk -v limit=$(SLVT_LIMIT) -v name=$$netlist ' \
	    $$1 ~ /_ASAP7_75t_[A-Z]+$$/ && $$1 !~ /^(TAPCELL|FILLER|DECAP)/ { cells++; if ($$1 ~ /_SL$$/) slvt++; if ($$1 ~ /_R$$/) rvt++ } \
	    END { if (!cells) { print name ": no kit cells found"; exit 1 } \
	          share = 100 * slvt / cells; printf "%s %s: %d cells, %d SLVT (%.1f%%, limit %d%%), %d RVT (%.1f%%)\n", (share > limit ? "FAIL" : "PASS"), name, cells, slvt, share, limit, rvt, 100 * rvt / cells; \
	          exit share > limit }' $$netlist || exit 1; \
	done

# The routed netlists are checked with the synthesized ones once the layouts
# stand, since the flow's repair and leakage stages change the mix.
check-vt-routed:
	@$(MAKE) --no-print-directory check-vt CHECK_VT_NETLISTS='$(TILE_NETLIST) $(CORE_NETLIST) $(TILE_LAYOUT)/6_final.v $(CORE_LAYOUT)/6_final.v $(CORE2X4_LAYOUT)/6_final.v'

# LINT
lint:
	$(call lint,rast_tile,build/lint/rast_tile,$(TILE_RTL),)
	$(call lint,rast_core,build/lint/rast_core,$(CORE_RTL),)

# TESTBENCH
# The derivative shares the row core's design and bench, so only its lock and
# design checks run here.
bench:
	$(SIGNOFF) run signoff/rast_tile.toml --only $(BENCH_CHECKS)
	$(SIGNOFF) run signoff/rast_core.toml --only $(BENCH_CHECKS)
	$(SIGNOFF) run signoff/rast_core-2x4.toml --only lock,design --out build/signoff-bench/rast_core-2x4

TEST ?= workload
SIM_ARGS ?=
sim:
	$(call simulate,build/sim/$(TEST),$(CORE_RTL) $(MODELS) $(BENCH_FILES),rast_tb,+test=$(TEST) $(SIM_ARGS))

# The sign-off command takes twelve runs a configuration, and the testbench
# has seventeen. The five that the configurations leave out run here, on the
# RTL: the model's accuracy, which drives no traffic, the second core reset
# draw, the rate across band boundaries, the FIFO across resets and the split
# band of disabled tiles. The tile's own bench, which drives one tile at its
# ports, also runs here. The FIFO run reaches into the design, so its
# scoreboard is bound in for that run alone.
FIFO_WATCH := tb/rast_fifo_watch.sv

.PHONY: bench-more
bench-more:
	$(call simulate,build/sim/accuracy,$(CORE_RTL) $(MODELS) $(BENCH_FILES),rast_tb,+test=accuracy)
	$(call simulate,build/sim/core_reset_24,$(CORE_RTL) $(MODELS) $(BENCH_FILES),rast_tb,+test=core_reset +seed=24)
	$(call simulate,build/sim/band_rate,$(CORE_RTL) $(MODELS) $(BENCH_FILES),rast_tb,+test=band_rate)
	$(call simulate,build/sim/fifo_reset,$(CORE_RTL) $(MODELS) $(BENCH_FILES) $(FIFO_WATCH),rast_tb,+test=fifo_reset)
	$(call simulate,build/sim/disabled_split,$(CORE_RTL) $(MODELS) $(BENCH_FILES),rast_tb,+test=disabled_split)
	$(call simulate,build/sim/tile_tile_reset,$(TILE_BENCH_FILES),rast_tile_tb,+test=tile_reset)
	$(call simulate,build/sim/tile_short_reset,$(TILE_BENCH_FILES),rast_tile_tb,+test=short_reset)
	$(call simulate,build/sim/tile_band_gap,$(TILE_BENCH_FILES),rast_tile_tb,+test=band_gap)
	$(call simulate,build/sim/tile_power_up,$(TILE_BENCH_FILES),rast_tile_tb,+test=power_up)

# EQUIVALENCE
equiv-tile: place-tile
	$(call prove,rast_tile,build/equiv/rast_tile,$(TILE_PLACED_NETLIST),$(TILE_RTL),clk_core,$(SYNTH_DIR)/rast_tile/stages)

# CONSTRAINTS BEFORE ROUTING
# The early runs write beside the whole runs, which the top's power and
# levels checks read, since a run empties its folder first.
EARLY_RESULTS := build/signoff-early
early-tile: place-tile
	$(SIGNOFF) run signoff/rast_tile.toml --early $(TILE_PLACED_DEF) --out $(EARLY_RESULTS)/rast_tile

# The top is judged with the tile's timing views, so that its paths into the tiles count too.
early-core: $(CORE_NETLIST) tile-views
	$(SIGNOFF) run signoff/rast_core.toml --early $(CORE_NETLIST) --out $(EARLY_RESULTS)/rast_core

# The derivative's constraints are judged on the same netlist through its own
# configuration.
early-core-2x4: $(CORE_NETLIST) tile-views
	$(SIGNOFF) run signoff/rast_core-2x4.toml --early $(CORE_NETLIST) --out $(EARLY_RESULTS)/rast_core-2x4

# CONTINUOUS INTEGRATION
# Every step runs, so that one failure does not hide the next, and any failure fails the whole.
CI_STEPS := tools lint synth-tile synth-core check-vt place-tile equiv-tile check-floorplan check-floorplan-2x4 early-tile early-core \
	early-core-2x4 bench bench-more

tools:
	@$(check_tools)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF
# The tile is judged whole before the tops, which read its views and its
# run. The two tops are judged side by side, each into its own log, and the
# project's own checks follow. Every step runs, so that one failure does not
# hide the next.
# SIGNOFF_FLAGS passes options to every run, such as --release or -j.
SIGNOFF_TILE := rast_tile
SIGNOFF_TOPS := rast_core rast_core-2x4
SIGNOFF_SCRIPTS := bench-more check-floorplan check-floorplan-2x4 check-vt-routed check-clocks check-channels flat-timing scan-sim-tile \
	scan-sim-core reset-sim check-clocks-2x4 check-channels-2x4 flat-timing-2x4 scan-sim-core-2x4
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) final-tile tile-views final-core final-core-2x4 handoff
	@status=0; \
	$(SIGNOFF) run signoff/$(SIGNOFF_TILE).toml $(SIGNOFF_FLAGS) || status=1; \
	for config in $(SIGNOFF_TOPS); do \
	  { $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) > build/signoff_$$config.log 2>&1; echo $$? > build/signoff_$$config.status; } & \
	done; wait; \
	for config in $(SIGNOFF_TOPS); do \
	  cat build/signoff_$$config.log; \
	  test "$$(cat build/signoff_$$config.status 2>/dev/null)" = 0 || status=1; \
	done; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "=== $$step failed"; }; \
	done; \
	exit $$status

clean:
	rm -rf build/synth build/lint build/sim build/equiv build/signoff build/signoff-early build/signoff-bench build/signoff_* build/layout build/handoff build/dftsim build/dftsim-2x4
