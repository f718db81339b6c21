include tools/tools.mk

# A design's file lists, read from its JSON description.
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' designs/$(1).json)

-include flow/layout.mk
-include flow/eco.mk
-include flow/handoff.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

# SOURCES
TILE_RTL := $(call design_list,rast_tile,["files"])
CORE_RTL := $(call design_list,rast_core,["files"])
BENCH_FILES := $(call design_list,rast_core,["bench"]["files"])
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

.PHONY: ci tools synth-tile synth-core lint bench sim equiv-tile early-tile early-core check-vt signoff clean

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
	    $$1 ~ /_ASAP7_75t_[A-Z]+$$/ && $$1 !~ /^(TAPCELL|FILLER|DECAP)/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	    END { if (!cells) { print name ": no kit cells found"; exit 1 } \
	          share = 100 * slvt / cells; printf "%s %s: %d cells, %d SLVT (%.1f%%, limit %d%%)\n", (share > limit ? "FAIL" : "PASS"), name, cells, slvt, share, limit; \
	          exit share > limit }' $$netlist || exit 1; \
	done

# LINT
lint:
	$(call lint,rast_tile,build/lint/rast_tile,$(TILE_RTL),)
	$(call lint,rast_core,build/lint/rast_core,$(CORE_RTL),)

# TESTBENCH
bench:
	$(SIGNOFF) run signoff/rast_tile.toml --only $(BENCH_CHECKS)
	$(SIGNOFF) run signoff/rast_core.toml --only $(BENCH_CHECKS)

TEST ?= workload
sim:
	$(call simulate,build/sim/$(TEST),$(CORE_RTL) $(MODELS) $(BENCH_FILES),rast_tb,+test=$(TEST))

# EQUIVALENCE
equiv-tile: place-tile
	$(call prove,rast_tile,build/equiv/rast_tile,$(TILE_PLACED_NETLIST),$(TILE_RTL),clk_core,$(SYNTH_DIR)/rast_tile/stages)

# CONSTRAINTS BEFORE ROUTING
early-tile: place-tile
	$(SIGNOFF) run signoff/rast_tile.toml --early $(TILE_PLACED_DEF)

# The top is judged with the tile's timing views, so that its paths into the tiles count too.
early-core: $(CORE_NETLIST) tile-views
	$(SIGNOFF) run signoff/rast_core.toml --early $(CORE_NETLIST)

# CONTINUOUS INTEGRATION
# Every step runs, so that one failure does not hide the next, and any failure fails the whole.
# The released RTL is frozen and its bench figures are recorded, so the testbench, coverage and
# mutants run on the reverse-tone ECO's patched sources in place of the released ones. The
# released design keeps its synthesis, placement, equivalence, floorplan and early checks.
CI_STEPS := tools lint eco-source lint-tone synth-tile synth-core synth-tone check-vt place-tile equiv-tile check-floorplan \
	early-tile early-core bench-tone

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
# Release 1.0 is built first, then the reverse-tone ECO's stages on its
# routed databases, and the hand-off views of both. Each tile is judged whole
# before its top, which reads its views. The project's own checks follow on
# both sets of layouts, and every step runs, so that one failure does not
# hide the next.
# SIGNOFF_FLAGS passes options to every run, such as --release or -j.
SIGNOFF_CONFIGS := rast_tile rast_core rast_tile-tone rast_core-tone
SIGNOFF_SCRIPTS := check-floorplan check-vt check-clocks check-channels flat-timing scan-sim-tile scan-sim-core reset-sim \
	eco-frozen eco-checks
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) final-tile tile-views final-core eco-tile tone-tile-views eco-core tone-core-views handoff
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "=== $$step failed"; }; \
	done; \
	exit $$status

clean:
	rm -rf build/synth build/lint build/sim build/equiv build/signoff build/layout build/eco
