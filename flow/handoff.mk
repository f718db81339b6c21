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

# $(call handoff_session,script,level,layout folder,tile layout folder,environment)
define handoff_session
mkdir -p $(@D) $(HANDOFF_LOGS)
HANDOFF_LEVEL=$(2) HANDOFF_LAYOUT=$(3) HANDOFF_TILE_LAYOUT=$(4) LAYOUT_RESULTS=$(3) \
	TILE_LEF=$(4)/rast_tile.lef HANDOFF_OUTPUT=$@ $(5) $(PNR_RUN) $(1) > $(HANDOFF_LOGS)/$(subst /,_,$@).log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/$(subst /,_,$@).log; rm -f $@; exit 1; }
endef

# $(call handoff_level,level,views folder,layout folder,tile layout folder,synthesized netlists,further inputs of the timer sessions,
#   further options of the cell count,design)
# The design is the level's own name unless a derivative of it is given, whose
# views take the derivative's name and the design's constraints.
define handoff_level
$(2)/$(1)/$(1).v: $(3)/6_final.odb
	mkdir -p $$(@D)
	cp $(3)/6_final.v $$@

$(2)/$(1)/$(1).def: $(3)/6_final.odb
	mkdir -p $$(@D)
	cp $(3)/6_final.def $$@

$(2)/$(1)/$(1).gds: $(3)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1)/$(1).lef: $(3)/$(or $(8),$(1)).lef
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call unstamp,$$@)

$(2)/$(1)/$(1)_ss.lib: $(3)/$(or $(8),$(1))_slow.lib
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call unstamp,$$@)

$(2)/$(1)/$(1)_tt.lib: $(3)/$(or $(8),$(1))_typical.lib
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call unstamp,$$@)

$(2)/$(1)/$(1)_ff.lib: $(3)/$(or $(8),$(1))_fast.lib
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call unstamp,$$@)

# The kit has one set of extraction rules, so every corner's file is the
# same extraction.
$(2)/$(1)/$(1)_%.spef: $(3)/6_final.odb
	mkdir -p $$(@D)
	cp $(3)/6_final.spef $$@

$(2)/$(1)/$(1).%.sdc: constraints/$(or $(8),$(1)).%.sdc $(3)/6_final.odb flow/handoff/constraints.tcl $(6)
	$$(call handoff_session,flow/handoff/constraints.tcl,$(or $(8),$(1)),$(3),$(4),HANDOFF_SDC=$$< HANDOFF_NAME=$(1))
	$$(call unstamp,$$@)

$(2)/$(1)/$(1).scan.txt: $(3)/6_final.odb constraints/$(or $(8),$(1)).func.sdc flow/handoff/scan.tcl $(6)
	$$(call handoff_session,flow/handoff/scan.tcl,$(or $(8),$(1)),$(3),$(4),HANDOFF_SDC=constraints/$(or $(8),$(1)).func.sdc HANDOFF_TILE_SCAN=$(2)/rast_tile/rast_tile.scan.txt HANDOFF_NAME=$(1))

$(2)/$(1)/$(1).supply.txt: $(3)/6_final.odb flow/handoff/supply.tcl
	$$(call handoff_session,flow/handoff/supply.tcl,$(or $(8),$(1)),$(3),$(4),HANDOFF_NAME=$(1))

$(2)/$(1)/$(1).cells.txt: $(3)/6_final.odb $(5) flow/handoff/cells.py
	mkdir -p $$(@D)
	python3 flow/handoff/cells.py --def $(3)/6_final.def --synth $(5) --netlist $(3)/6_final.v $(7) --out $$@

HANDOFF_VIEWS_$(subst /,_,$(2)) += $(foreach view,.v .def .gds .lef _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef .func.sdc .shift.sdc \
	.scan.txt .supply.txt .cells.txt,$(2)/$(1)/$(1)$(view))
endef

# LEVELS
$(eval $(call handoff_level,rast_tile,$(HANDOFF),build/layout/rast_tile,$(TILE_LAYOUT),build/synth/rast_tile/rast_tile.v,))
$(eval $(call handoff_level,rast_core,$(HANDOFF),build/layout/rast_core,$(TILE_LAYOUT),build/synth/rast_core/rast_core.v,$(TILE_LIBS) $(HANDOFF)/rast_tile/rast_tile.scan.txt))
$(eval $(call handoff_level,rast_core-2x4,$(HANDOFF),build/layout/rast_core-2x4,$(TILE_LAYOUT),build/synth/rast_core/rast_core.v,$(TILE_LIBS) $(HANDOFF)/rast_tile/rast_tile.scan.txt,,rast_core))
HANDOFF_VIEWS := $(HANDOFF_VIEWS_$(subst /,_,$(HANDOFF)))

.PHONY: handoff handoff-commit

# The manifest is written on every call, since it names the commit and run.
handoff: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --views $(HANDOFF) --committed $(addprefix ',$(addsuffix ',$(HANDOFF_COMMITTED))) \
		--run '$(HANDOFF_RUN)' --out $(HANDOFF)/MANIFEST

# The small views and the manifest are copied into handoff/ to be committed.
handoff-commit: handoff
	@for level in rast_tile rast_core rast_core-2x4; do \
	  mkdir -p handoff/$$level; rm -f handoff/$$level/*; \
	  for pattern in $(HANDOFF_COMMITTED); do cp $(HANDOFF)/$$level/$$pattern handoff/$$level/; done; \
	done; cp $(HANDOFF)/MANIFEST handoff/MANIFEST
