# HAND-OFF VIEWS
# Every view of both levels is built into one folder for each level from the
# routed layouts. The small text views are also committed under handoff/,
# and sign-off holds them equal to the ones built here.
HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs
HANDOFF_RUN ?= make handoff
HANDOFF_COMMITTED := *.lef *.lib *.sdc *.scan.txt *.supply.txt *.cells.txt

# The tools' stamp lines are dropped from the text views, so that the views
# name no tool and stay equal from one build to the next.
unstamp = sed -i -e '/generated-by:/d' -e '/^\# libraries:/d' $(1)

# $(call handoff_session,script,level,environment)
define handoff_session
mkdir -p $(@D) $(HANDOFF_LOGS)
HANDOFF_LEVEL=$(2) HANDOFF_LAYOUT=build/layout/$(2) HANDOFF_TILE_LAYOUT=$(TILE_LAYOUT) LAYOUT_RESULTS=build/layout/$(2) \
	TILE_LEF=$(TILE_LAYOUT)/rast_tile.lef HANDOFF_OUTPUT=$@ $(3) $(PNR_RUN) $(1) > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/$(notdir $@).log; rm -f $@; exit 1; }
endef

# $(call handoff_level,level,further inputs of the timer sessions)
define handoff_level
$(HANDOFF)/$(1)/$(1).v: build/layout/$(1)/6_final.odb
	mkdir -p $$(@D)
	cp build/layout/$(1)/6_final.v $$@

$(HANDOFF)/$(1)/$(1).def: build/layout/$(1)/6_final.odb
	mkdir -p $$(@D)
	cp build/layout/$(1)/6_final.def $$@

$(HANDOFF)/$(1)/$(1).gds: build/layout/$(1)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: build/layout/$(1)/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call unstamp,$$@)

$(HANDOFF)/$(1)/$(1)_ss.lib: build/layout/$(1)/$(1)_slow.lib
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call unstamp,$$@)

$(HANDOFF)/$(1)/$(1)_tt.lib: build/layout/$(1)/$(1)_typical.lib
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call unstamp,$$@)

$(HANDOFF)/$(1)/$(1)_ff.lib: build/layout/$(1)/$(1)_fast.lib
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call unstamp,$$@)

# The kit has one set of extraction rules, so every corner's file is the
# same extraction.
$(HANDOFF)/$(1)/$(1)_%.spef: build/layout/$(1)/6_final.odb
	mkdir -p $$(@D)
	cp build/layout/$(1)/6_final.spef $$@

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc build/layout/$(1)/6_final.odb flow/handoff/constraints.tcl $(2)
	$$(call handoff_session,flow/handoff/constraints.tcl,$(1),HANDOFF_SDC=$$<)
	$$(call unstamp,$$@)

$(HANDOFF)/$(1)/$(1).scan.txt: build/layout/$(1)/6_final.odb constraints/$(1).func.sdc flow/handoff/scan.tcl $(2)
	$$(call handoff_session,flow/handoff/scan.tcl,$(1),HANDOFF_SDC=constraints/$(1).func.sdc HANDOFF_TILE_SCAN=$(HANDOFF)/rast_tile/rast_tile.scan.txt)

$(HANDOFF)/$(1)/$(1).supply.txt: build/layout/$(1)/6_final.odb flow/handoff/supply.tcl
	$$(call handoff_session,flow/handoff/supply.tcl,$(1))

$(HANDOFF)/$(1)/$(1).cells.txt: build/layout/$(1)/6_final.odb build/synth/$(1)/$(1).v flow/handoff/cells.py
	mkdir -p $$(@D)
	python3 flow/handoff/cells.py --def build/layout/$(1)/6_final.def --synth build/synth/$(1)/$(1).v --out $$@

HANDOFF_VIEWS += $(foreach view,.v .def .gds .lef _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef .func.sdc .shift.sdc \
	.scan.txt .supply.txt .cells.txt,$(HANDOFF)/$(1)/$(1)$(view))
endef

$(eval $(call handoff_level,rast_tile,))
$(eval $(call handoff_level,rast_core,$(TILE_LIBS) $(HANDOFF)/rast_tile/rast_tile.scan.txt))

.PHONY: handoff handoff-commit

# The manifest is written on every call, since it names the commit and run.
handoff: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --views $(HANDOFF) --committed $(addprefix ',$(addsuffix ',$(HANDOFF_COMMITTED))) \
		--run '$(HANDOFF_RUN)' --out $(HANDOFF)/MANIFEST

# The small views and the manifest of a release are copied into handoff/ to
# be committed.
handoff-commit: handoff
	@for level in rast_tile rast_core; do \
	  mkdir -p handoff/$$level; rm -f handoff/$$level/*; \
	  for pattern in $(HANDOFF_COMMITTED); do cp $(HANDOFF)/$$level/$$pattern handoff/$$level/; done; \
	done; cp $(HANDOFF)/MANIFEST handoff/MANIFEST
