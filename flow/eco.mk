# REVERSE-TONE ECO
# Release 1.0 stays as it is. The ECO's RTL, model and testbench changes are
# patches, applied to a copy of the sources, and its layout stages start from
# the released routed databases.
ECO := reverse_tone
ECO_DIR := build/eco/$(ECO)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_BASE_FILES := $(wildcard rtl/*/*.sv tb/*.sv models/*.sv)

TONE_TILE_RTL = $(call design_list,rast_tile-tone,["files"])
TONE_CORE_RTL = $(call design_list,rast_core-tone,["files"])

TONE_SYNTH := $(ECO_DIR)/synth
TONE_TILE_NETLIST := $(TONE_SYNTH)/rast_tile/rast_tile.v
TONE_CORE_NETLIST := $(TONE_SYNTH)/rast_core/rast_core.v

.PHONY: eco-source synth-tone lint-tone bench-tone

# Each patch must apply exactly, with no offset search beyond the context.
# The patched files are copied into the source folder by content, so a
# change to the testbench's patch leaves the RTL's dates, and what was built
# from it, alone.
$(ECO_DIR)/applied: $(ECO_PATCHES) $(ECO_BASE_FILES)
	rm -rf $(ECO_DIR)/patching
	mkdir -p $(ECO_DIR)/patching $(ECO_SOURCE)
	cp -r rtl tb models $(ECO_DIR)/patching/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_DIR)/patching --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_DIR)/patching/ $(ECO_SOURCE)/
	rm -rf $(ECO_DIR)/patching
	touch $@

eco-source: $(ECO_DIR)/applied

$(ECO_SOURCE)/%: $(ECO_DIR)/applied
	@test -f $@

# SYNTHESIS OF THE PATCHED RTL
$(TONE_TILE_NETLIST): $(TONE_TILE_RTL) constraints/rast_tile.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,rast_tile,$(@D),constraints/rast_tile.func.sdc,$(TONE_TILE_RTL),,rst_n,)

$(TONE_CORE_NETLIST): $(TONE_CORE_RTL) constraints/rast_core.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,rast_core,$(@D),constraints/rast_core.func.sdc,$(TONE_CORE_RTL),rast_tile,,$(MACRO_LIBS))

synth-tone: $(TONE_TILE_NETLIST) $(TONE_CORE_NETLIST)

lint-tone: $(ECO_DIR)/applied
	$(call lint,rast_tile,$(ECO_DIR)/lint/rast_tile,$(TONE_TILE_RTL),)
	$(call lint,rast_core,$(ECO_DIR)/lint/rast_core,$(TONE_CORE_RTL),)

# TESTBENCH
bench-tone: $(ECO_DIR)/applied
	$(SIGNOFF) run signoff/rast_tile-tone.toml --only $(BENCH_CHECKS)
	$(SIGNOFF) run signoff/rast_core-tone.toml --only $(BENCH_CHECKS)

# TILE ECO
# The stage starts from the released routed tile. The cones of the changed
# registers are built from the patched RTL's synthesis, and only the nets
# that they touch are routed again.
TONE_LAYOUT := $(ECO_DIR)/layout
TONE_TILE := $(TONE_LAYOUT)/rast_tile
TONE_CORE := $(TONE_LAYOUT)/rast_core
ECO_PREFIX := tone_eco_

# The cells' functions, by which the cones find the released layout's nets.
ECO_LIBERTY := $(foreach flavour,LVT SLVT RVT,$(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))

$(TONE_TILE)/cones.tcl: $(TONE_TILE_NETLIST) build/synth/rast_tile/rast_tile.v $(TILE_LAYOUT)/6_final.odb eco/$(ECO)/rast_tile.registers flow/lib/eco_cones.py
	mkdir -p $(@D)
	python3 flow/lib/eco_cones.py --netlist $(TONE_TILE_NETLIST) --base build/synth/rast_tile/rast_tile.v --registers eco/$(ECO)/rast_tile.registers \
		--layout $(TILE_LAYOUT)/6_final.v --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) --out $@

tone_tile_stage = $(call layout_stage,$<,$(TONE_TILE),$(TONE_TILE_NETLIST),$(TILE_LAYOUT_SDC),LAYOUT_SHIFT_SDC=$(TILE_LAYOUT_SHIFT_SDC) \
	ECO_START=$(TILE_LAYOUT)/6_final.odb ECO_START_CHAINS=$(TILE_LAYOUT)/scan_chains.txt ECO_CONES=$(TONE_TILE)/cones.tcl ECO_PREFIX=$(ECO_PREFIX) ECO_HOOKS=$(PNR_ECO_HOOKS))

$(TONE_TILE)/7_1_cones.odb: flow/rast_tile/eco_tone.tcl $(TILE_LAYOUT)/6_final.odb $(TONE_TILE)/cones.tcl flow/lib/eco_cones.tcl
	$(tone_tile_stage)
	grep '^eco:' $(basename $@).log

$(TONE_TILE)/6_final.odb: flow/rast_tile/eco_tone_repair.tcl $(TONE_TILE)/7_1_cones.odb flow/lib/eco_cones.tcl $(PNR_ECO_HOOKS)
	$(tone_tile_stage)
	grep '^eco:' $(TONE_TILE)/6_final.log
	sed -n '1,4p' $(TONE_TILE)/7_2_repair.rpt

$(TONE_TILE)/6_final.def $(TONE_TILE)/6_final.v $(TONE_TILE)/6_final.spef $(TONE_TILE)/scan_chains.txt: $(TONE_TILE)/6_final.odb

# TILE VIEWS
# The same scripts as the released views, on the ECO'd tile. The LEF must
# come out equal to the released one, since the top keeps its placement.
TONE_TILE_LIBS := $(foreach view,slow typical fast,$(TONE_TILE)/rast_tile_$(view).lib)

$(TONE_TILE)/klayout.lyt:
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) --reference-dir $(@D)

$(TONE_TILE)/6_final.gds: $(TONE_TILE)/6_final.odb $(TONE_TILE)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=rast_tile -rd in_def=$(TONE_TILE)/6_final.def -rd in_files="$(KIT_CELL_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(TONE_TILE)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TONE_TILE)/6_merge.log 2>&1 || { tail -20 $(TONE_TILE)/6_merge.log; exit 1; }

$(TONE_TILE)/rast_tile.lef: $(TILE_FLOW)/abstract.tcl $(TONE_TILE)/6_final.odb $(TILE_LAYOUT)/rast_tile.lef
	$(call layout_stage,$<,$(TONE_TILE),,,ABSTRACT_STAGE=6_final)
	grep -v 'generated-by:' $@ | cmp -s - <(grep -v 'generated-by:' $(TILE_LAYOUT)/rast_tile.lef) \
	  || { echo "the ECO'd tile's LEF differs from the released one"; rm -f $@; exit 1; }

tone_tile_view = $(call layout_stage,$<,$(TONE_TILE),,$(TILE_VIEW_SDC),LAYOUT_CORNER=$(1) VIEW_NAME=$(2) VIEW_STAGE=6_final)

$(TONE_TILE)/rast_tile_slow.lib: $(TILE_FLOW)/views.tcl $(TONE_TILE)/6_final.odb $(TILE_VIEW_SDC)
	$(call tone_tile_view,SS,slow)

$(TONE_TILE)/rast_tile_typical.lib: $(TILE_FLOW)/views.tcl $(TONE_TILE)/6_final.odb $(TILE_VIEW_SDC)
	$(call tone_tile_view,TT,typical)

$(TONE_TILE)/rast_tile_fast.lib: $(TILE_FLOW)/views.tcl $(TONE_TILE)/6_final.odb $(TILE_VIEW_SDC)
	$(call tone_tile_view,FF,fast)

.PHONY: eco-tile tone-tile-views
eco-tile: $(TONE_TILE)/6_final.gds

tone-tile-views: $(TONE_TILE)/rast_tile.lef $(TONE_TILE)/6_final.gds $(TONE_TILE_LIBS)

# TOP ECO
# The stage starts from the released routed top and times with the ECO'd
# tile's views, whose LEF is the released one.
$(TONE_CORE)/cones.tcl: $(TONE_CORE_NETLIST) build/synth/rast_core/rast_core.v $(CORE_LAYOUT)/6_final.odb eco/$(ECO)/rast_core.registers flow/lib/eco_cones.py
	mkdir -p $(@D)
	python3 flow/lib/eco_cones.py --netlist $(TONE_CORE_NETLIST) --base build/synth/rast_core/rast_core.v --registers eco/$(ECO)/rast_core.registers \
		--layout $(CORE_LAYOUT)/6_final.v --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) --out $@

tone_core_stage = $(call layout_stage,$<,$(TONE_CORE),$(TONE_CORE_NETLIST),$(CORE_LAYOUT_SDC),LAYOUT_SHIFT_SDC=$(CORE_LAYOUT_SHIFT_SDC) \
	TILE_LEF=$(TONE_TILE)/rast_tile.lef ECO_START=$(CORE_LAYOUT)/6_final.odb ECO_START_CHAINS=$(CORE_LAYOUT)/scan_chains.txt \
	ECO_CONES=$(TONE_CORE)/cones.tcl ECO_PREFIX=$(ECO_PREFIX) ECO_HOOKS=$(PNR_ECO_HOOKS))

$(TONE_CORE)/7_1_cones.odb: flow/rast_core/eco_tone.tcl $(CORE_LAYOUT)/6_final.odb $(TONE_CORE)/cones.tcl flow/lib/eco_cones.tcl \
		$(TONE_TILE)/rast_tile.lef $(TONE_TILE_LIBS)
	$(tone_core_stage)
	grep '^eco:' $(basename $@).log

$(TONE_CORE)/6_final.odb: flow/rast_core/eco_tone_repair.tcl $(TONE_CORE)/7_1_cones.odb flow/lib/eco_cones.tcl $(PNR_ECO_HOOKS)
	$(tone_core_stage)
	grep '^eco:' $(TONE_CORE)/6_final.log
	sed -n '1,4p' $(TONE_CORE)/7_2_repair.rpt

$(TONE_CORE)/6_final.def $(TONE_CORE)/6_final.v $(TONE_CORE)/6_final.spef $(TONE_CORE)/scan_chains.txt $(TONE_CORE)/tile_chains.txt: $(TONE_CORE)/6_final.odb

TONE_CORE_MACRO_LEFS := $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram_256x128.lef $(TONE_TILE)/rast_tile.lef

$(TONE_CORE)/klayout.lyt:
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(TONE_CORE_MACRO_LEFS) --reference-dir $(@D)

$(TONE_CORE)/6_final.gds: $(TONE_CORE)/6_final.odb $(TONE_CORE)/klayout.lyt $(TONE_TILE)/6_final.gds
	GDS_ALLOW_EMPTY='fakeregfile_128x64|fakeram_256x128' $(KLAYOUT) -zz -rd design_name=rast_core -rd in_def=$(TONE_CORE)/6_final.def \
		-rd in_files="$(KIT_CELL_GDS) $(TONE_TILE)/6_final.gds" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(TONE_CORE)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TONE_CORE)/6_merge.log 2>&1 || { tail -20 $(TONE_CORE)/6_merge.log; exit 1; }

.PHONY: eco-core
eco-core: $(TONE_CORE)/6_final.gds

# FROZEN TABLES
# Each ECO configuration's [frozen] table lists the cells that its stage
# removed and the registers that it added. The committed copy must equal the
# one written from this build.
$(TONE_TILE)/frozen.toml: $(TONE_TILE)/6_final.odb flow/lib/eco_frozen.py
	python3 flow/lib/eco_frozen.py --start $(TILE_LAYOUT)/6_final.def --removed $(TONE_TILE)/7_1_cones.removed \
		--added $(TONE_TILE)/7_1_cones.added --generator eco-frozen --out $@

$(TONE_CORE)/frozen.toml: $(TONE_CORE)/6_final.odb flow/lib/eco_frozen.py
	python3 flow/lib/eco_frozen.py --start $(CORE_LAYOUT)/6_final.def --removed $(TONE_CORE)/7_1_cones.removed \
		--added $(TONE_CORE)/7_1_cones.added --generator eco-frozen --out $@

.PHONY: eco-frozen eco-frozen-commit
eco-frozen: $(TONE_TILE)/frozen.toml $(TONE_CORE)/frozen.toml
	@status=0; \
	for level in rast_tile rast_core; do \
	  cmp -s $(TONE_LAYOUT)/$$level/frozen.toml signoff/$$level-tone.frozen.toml \
	    || { echo "signoff/$$level-tone.frozen.toml differs from the ECO stage's lists"; status=1; }; \
	done; exit $$status

eco-frozen-commit: $(TONE_TILE)/frozen.toml $(TONE_CORE)/frozen.toml
	cp $(TONE_TILE)/frozen.toml signoff/rast_tile-tone.frozen.toml
	cp $(TONE_CORE)/frozen.toml signoff/rast_core-tone.frozen.toml

# TOP VIEWS
TONE_CORE_LIBS := $(foreach view,slow typical fast,$(TONE_CORE)/rast_core_$(view).lib)

$(TONE_CORE)/rast_core.lef: $(CORE_FLOW)/abstract.tcl $(TONE_CORE)/6_final.odb
	$(call layout_stage,$<,$(TONE_CORE),,,ABSTRACT_STAGE=6_final TILE_LEF=$(TONE_TILE)/rast_tile.lef)

tone_core_view = $(call layout_stage,$<,$(TONE_CORE),,$(CORE_VIEW_SDC),LAYOUT_CORNER=$(1) VIEW_NAME=$(2) VIEW_STAGE=6_final TILE_LEF=$(TONE_TILE)/rast_tile.lef)

$(TONE_CORE)/rast_core_slow.lib: $(CORE_FLOW)/views.tcl $(TONE_CORE)/6_final.odb $(CORE_VIEW_SDC) $(TONE_TILE_LIBS)
	$(call tone_core_view,SS,slow)

$(TONE_CORE)/rast_core_typical.lib: $(CORE_FLOW)/views.tcl $(TONE_CORE)/6_final.odb $(CORE_VIEW_SDC) $(TONE_TILE_LIBS)
	$(call tone_core_view,TT,typical)

$(TONE_CORE)/rast_core_fast.lib: $(CORE_FLOW)/views.tcl $(TONE_CORE)/6_final.odb $(CORE_VIEW_SDC) $(TONE_TILE_LIBS)
	$(call tone_core_view,FF,fast)

.PHONY: tone-core-views
tone-core-views: $(TONE_CORE)/rast_core.lef $(TONE_CORE)/6_final.gds $(TONE_CORE_LIBS)
