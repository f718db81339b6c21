# TILE
TILE_LAYOUT := build/layout/rast_tile
TILE_LAYOUT_NETLIST := build/synth/rast_tile/rast_tile.v
TILE_LAYOUT_SDC := constraints/rast_tile.func.sdc
TILE_LAYOUT_SHIFT_SDC := constraints/rast_tile.shift.sdc
TILE_FLOW := flow/rast_tile
# The ECO and leakage procedures and the extraction script are read by their
# own stages alone.
ECO_LIBRARY := flow/lib/eco.tcl
LAYOUT_LIBRARY := $(filter-out flow/lib/eco% flow/lib/vt% flow/lib/extract%,$(wildcard flow/lib/*.tcl))

export FLOW_HOME ?= /opt/orfs/flow

# $(call layout_stage,script,level folder,netlist,constraints,further environment)
define layout_stage
mkdir -p $(2)
LAYOUT_RESULTS=$(2) LAYOUT_NETLIST=$(3) LAYOUT_SDC='$(4)' LAYOUT_HOOKS=$(PNR_HOOKS) $(5) $(PNR_RUN) $(1) > $(basename $@).log 2>&1 \
	|| { tail -30 $(basename $@).log; exit 1; }
endef

tile_stage = $(call layout_stage,$<,$(TILE_LAYOUT),$(TILE_LAYOUT_NETLIST),$(TILE_LAYOUT_SDC),LAYOUT_SHIFT_SDC=$(TILE_LAYOUT_SHIFT_SDC))

.PHONY: floorplan-tile place-tile cts-tile route-tile final-tile check-floorplan layout-images

$(TILE_LAYOUT)/1_1_floorplan.odb: $(TILE_FLOW)/floorplan.tcl $(TILE_LAYOUT_NETLIST) $(TILE_FLOW)/setup.tcl $(LAYOUT_LIBRARY)
	$(tile_stage)

$(TILE_LAYOUT)/1_2_pins.odb: $(TILE_FLOW)/pins.tcl $(TILE_LAYOUT)/1_1_floorplan.odb
	$(tile_stage)

$(TILE_LAYOUT)/2_1_pdn.odb: $(TILE_FLOW)/pdn.tcl $(TILE_LAYOUT)/1_2_pins.odb
	$(tile_stage)

$(TILE_LAYOUT)/2_2_scan.odb: $(TILE_FLOW)/scan.tcl $(TILE_LAYOUT)/2_1_pdn.odb
	$(tile_stage)

$(TILE_LAYOUT)/3_place.odb: $(TILE_FLOW)/place.tcl $(TILE_LAYOUT)/2_2_scan.odb $(TILE_LAYOUT_SDC)
	$(tile_stage)
	sed -n '1,3p' $(TILE_LAYOUT)/3_place.rpt

$(TILE_LAYOUT)/3_place.def $(TILE_LAYOUT)/3_place.v $(TILE_LAYOUT)/scan_chains_placed.txt: $(TILE_LAYOUT)/3_place.odb

$(TILE_LAYOUT)/4_cts.odb: $(TILE_FLOW)/clock.tcl $(TILE_LAYOUT)/3_place.odb $(TILE_LAYOUT_SHIFT_SDC) $(PNR_HOOKS)
	$(tile_stage)
	sed -n '1,4p' $(TILE_LAYOUT)/4_cts.rpt

$(TILE_LAYOUT)/scan_chains.txt: $(TILE_LAYOUT)/4_cts.odb

$(TILE_LAYOUT)/5_route.odb: $(TILE_FLOW)/route.tcl $(TILE_LAYOUT)/4_cts.odb $(PNR_HOOKS)
	$(tile_stage)
	sed -n '1,4p' $(TILE_LAYOUT)/5_route.rpt

$(TILE_LAYOUT)/5_2_eco.odb: $(TILE_FLOW)/eco.tcl $(TILE_LAYOUT)/5_route.odb $(ECO_LIBRARY) $(PNR_HOOKS)
	$(tile_stage)
	sed -n '1,4p' $(TILE_LAYOUT)/5_2_eco.rpt

$(TILE_LAYOUT)/5_3_vt.odb: $(TILE_FLOW)/vt.tcl $(TILE_LAYOUT)/5_2_eco.odb flow/lib/vt.tcl
	$(tile_stage)
	sed -n '1,4p' $(TILE_LAYOUT)/5_3_vt.rpt

$(TILE_LAYOUT)/6_final.odb: $(TILE_FLOW)/final.tcl $(TILE_LAYOUT)/5_3_vt.odb
	$(tile_stage)

$(TILE_LAYOUT)/6_final.def $(TILE_LAYOUT)/6_final.v $(TILE_LAYOUT)/6_final.spef: $(TILE_LAYOUT)/6_final.odb

# The stream is merged from the DEF and the kit's cell layouts, by the
# flow's own merge script, with a technology file whose LEF paths are
# absolute.
KLAYOUT ?= klayout
KIT := $(FLOW_HOME)/platforms/asap7
KIT_CELL_LEFS := $(foreach flavor,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_CELL_GDS := $(foreach flavor,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(TILE_LAYOUT)/klayout.lyt:
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) --reference-dir $(@D)

# The DEF is written by the stage of the database, so the stream follows that.
$(TILE_LAYOUT)/6_final.gds: $(TILE_LAYOUT)/6_final.odb $(TILE_LAYOUT)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=rast_tile -rd in_def=$(TILE_LAYOUT)/6_final.def -rd in_files="$(KIT_CELL_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(TILE_LAYOUT)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE_LAYOUT)/6_merge.log 2>&1 || { tail -20 $(TILE_LAYOUT)/6_merge.log; exit 1; }

floorplan-tile: $(TILE_LAYOUT)/2_2_scan.odb

place-tile: $(TILE_LAYOUT)/3_place.odb

cts-tile: $(TILE_LAYOUT)/4_cts.odb

route-tile: $(TILE_LAYOUT)/5_route.odb

final-tile: $(TILE_LAYOUT)/6_final.gds

check-floorplan: $(TILE_LAYOUT)/3_place.odb scripts/check_floorplan.tcl
	LAYOUT_RESULTS=$(TILE_LAYOUT) CHECK_LAYOUT=$< $(PNR_RUN) scripts/check_floorplan.tcl > $(TILE_LAYOUT)/check_floorplan.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(TILE_LAYOUT)/check_floorplan.log; tail -1 $(TILE_LAYOUT)/check_floorplan.log; exit 1; }
	tail -1 $(TILE_LAYOUT)/check_floorplan.log

# The derivative's floorplan is checked before its power grid, on its pins
# database unless another one is given.
CHECK_CORE2X4_FLOORPLAN ?= build/layout/rast_core-2x4/1_2_pins.odb

.PHONY: check-floorplan-2x4

check-floorplan-2x4: $(CHECK_CORE2X4_FLOORPLAN) scripts/check_floorplan_2x4.tcl
	mkdir -p build/layout/rast_core-2x4
	CHECK_LAYOUT=$< $(PNR_RUN) scripts/check_floorplan_2x4.tcl > build/layout/rast_core-2x4/check_floorplan.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' build/layout/rast_core-2x4/check_floorplan.log; tail -1 build/layout/rast_core-2x4/check_floorplan.log; exit 1; }
	tail -1 build/layout/rast_core-2x4/check_floorplan.log

# TILE VIEWS
TILE_ABSTRACT_STAGE := 6_final
TILE_VIEW_SDC := $(TILE_LAYOUT)/rast_tile.views.sdc
TILE_LIBS := $(foreach view,slow typical fast,$(TILE_LAYOUT)/rast_tile_$(view).lib)

.PHONY: tile-views

$(TILE_LAYOUT)/rast_tile.lef: $(TILE_FLOW)/abstract.tcl $(TILE_LAYOUT)/$(TILE_ABSTRACT_STAGE).odb
	$(call layout_stage,$<,$(TILE_LAYOUT),,,ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE))

# The timing views are written from constraints without set_driving_cell,
# which the model would count into every input arc, and each corner in a
# session of its own, since a session with several hands the slow
# clock-to-output to every view.
$(TILE_VIEW_SDC): $(TILE_LAYOUT_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

tile_view = $(call layout_stage,$<,$(TILE_LAYOUT),,$(TILE_VIEW_SDC),LAYOUT_CORNER=$(1) VIEW_NAME=$(2) VIEW_STAGE=$(TILE_ABSTRACT_STAGE))

$(TILE_LAYOUT)/rast_tile_slow.lib: $(TILE_FLOW)/views.tcl $(TILE_LAYOUT)/$(TILE_ABSTRACT_STAGE).odb $(TILE_VIEW_SDC)
	$(call tile_view,SS,slow)

$(TILE_LAYOUT)/rast_tile_typical.lib: $(TILE_FLOW)/views.tcl $(TILE_LAYOUT)/$(TILE_ABSTRACT_STAGE).odb $(TILE_VIEW_SDC)
	$(call tile_view,TT,typical)

$(TILE_LAYOUT)/rast_tile_fast.lib: $(TILE_FLOW)/views.tcl $(TILE_LAYOUT)/$(TILE_ABSTRACT_STAGE).odb $(TILE_VIEW_SDC)
	$(call tile_view,FF,fast)

tile-views: $(TILE_LAYOUT)/rast_tile.lef $(TILE_LAYOUT)/6_final.gds $(TILE_LIBS)

# TOP
CORE_LAYOUT := build/layout/rast_core
CORE_LAYOUT_NETLIST := build/synth/rast_core/rast_core.v
CORE_LAYOUT_SDC := constraints/rast_core.func.sdc
CORE_LAYOUT_SHIFT_SDC := constraints/rast_core.shift.sdc
CORE_FLOW := flow/rast_core
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CORE_MACRO_LEFS := $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram_256x128.lef $(TILE_LAYOUT)/rast_tile.lef
TILE_VIEWS := $(TILE_LAYOUT)/rast_tile.lef $(TILE_LIBS)

core_stage = $(call layout_stage,$<,$(CORE_LAYOUT),$(CORE_LAYOUT_NETLIST),$(CORE_LAYOUT_SDC),TILE_LEF=$(TILE_LAYOUT)/rast_tile.lef LAYOUT_SHIFT_SDC=$(CORE_LAYOUT_SHIFT_SDC))

.PHONY: floorplan-core place-core cts-core grt-core route-core final-core

$(CORE_LAYOUT)/1_floorplan.odb: $(CORE_FLOW)/floorplan.tcl $(CORE_LAYOUT_NETLIST) $(TILE_VIEWS) $(CORE_FLOW)/setup.tcl $(LAYOUT_LIBRARY)
	$(core_stage)

# The sign-off configuration's feed points are a committed copy of the grid's.
CORE_SOURCES := signoff/rast_core.sources.toml

$(CORE_LAYOUT)/2_pdn.odb: $(CORE_FLOW)/pdn.tcl $(CORE_LAYOUT)/1_floorplan.odb
	$(core_stage)
	cmp -s $(CORE_LAYOUT)/2_power_sources.toml $(CORE_SOURCES) \
	  || { echo "$(CORE_SOURCES) differs from the feed points of this grid"; rm -f $@; exit 1; }

$(CORE_LAYOUT)/2_2_scan.odb: $(CORE_FLOW)/scan.tcl $(CORE_LAYOUT)/2_pdn.odb
	$(core_stage)

$(CORE_LAYOUT)/3_place.odb: $(CORE_FLOW)/place.tcl $(CORE_LAYOUT)/2_2_scan.odb $(CORE_LAYOUT_SDC)
	$(core_stage)
	sed -n '1,3p' $(CORE_LAYOUT)/3_place.rpt

$(CORE_LAYOUT)/4_cts.odb: $(CORE_FLOW)/clock.tcl $(CORE_FLOW)/clock_trunk.tcl $(CORE_LAYOUT)/3_place.odb $(CORE_LAYOUT_SHIFT_SDC) $(PNR_HOOKS)
	$(core_stage)
	sed -n '1,4p' $(CORE_LAYOUT)/4_cts.rpt

$(CORE_LAYOUT)/5_1_grt.odb: $(CORE_FLOW)/global_route.tcl $(CORE_LAYOUT)/4_cts.odb $(PNR_HOOKS)
	$(core_stage)
	sed -n '1,4p' $(CORE_LAYOUT)/5_1_grt.rpt

$(CORE_LAYOUT)/5_route.odb: $(CORE_FLOW)/route.tcl $(CORE_LAYOUT)/5_1_grt.odb
	$(core_stage)
	sed -n '1,4p' $(CORE_LAYOUT)/5_route.rpt

# The hold ECO and the leakage stage time the routed top on OpenROAD's
# extraction, the one that sign-off reads. On the router's own extraction the
# flow read the top's hold at FF 4.7 ps better than sign-off did (top layout
# 16, top sign-off 13).
# $(call core_extract,level folder,stage)
core_extract = EXTRACT_LEFS='$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(CORE_MACRO_LEFS)' \
	EXTRACT_DEF=$(1)/$(2).def EXTRACT_SPEF=$@ $(OPENROAD_RUN) flow/lib/extract.tcl > $(basename $@)_spef.log 2>&1 \
	|| { tail -20 $(basename $@)_spef.log; exit 1; }

$(CORE_LAYOUT)/5_route.spef: flow/lib/extract.tcl $(CORE_LAYOUT)/5_route.odb
	$(call core_extract,$(CORE_LAYOUT),5_route)

$(CORE_LAYOUT)/5_2_eco.odb: $(CORE_FLOW)/eco.tcl $(CORE_LAYOUT)/5_route.odb $(CORE_LAYOUT)/5_route.spef $(ECO_LIBRARY) $(PNR_HOOKS)
	$(core_stage)
	sed -n '1,4p' $(CORE_LAYOUT)/5_2_eco.rpt

$(CORE_LAYOUT)/5_2_eco.spef: flow/lib/extract.tcl $(CORE_LAYOUT)/5_2_eco.odb
	$(call core_extract,$(CORE_LAYOUT),5_2_eco)

$(CORE_LAYOUT)/5_3_vt.odb: $(CORE_FLOW)/vt.tcl $(CORE_LAYOUT)/5_2_eco.odb $(CORE_LAYOUT)/5_2_eco.spef flow/lib/vt.tcl
	$(core_stage)
	sed -n '1,4p' $(CORE_LAYOUT)/5_3_vt.rpt

$(CORE_LAYOUT)/6_final.odb: $(CORE_FLOW)/final.tcl $(CORE_LAYOUT)/5_3_vt.odb
	$(core_stage)

$(CORE_LAYOUT)/6_final.def $(CORE_LAYOUT)/6_final.v $(CORE_LAYOUT)/6_final.spef: $(CORE_LAYOUT)/6_final.odb

$(CORE_LAYOUT)/klayout.lyt:
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(CORE_MACRO_LEFS) --reference-dir $(@D)

# The memories have an abstract and no layout, so their cells stay empty.
$(CORE_LAYOUT)/6_final.gds: $(CORE_LAYOUT)/6_final.odb $(CORE_LAYOUT)/klayout.lyt $(TILE_LAYOUT)/6_final.gds
	GDS_ALLOW_EMPTY='fakeregfile_128x64|fakeram_256x128' $(KLAYOUT) -zz -rd design_name=rast_core -rd in_def=$(CORE_LAYOUT)/6_final.def \
		-rd in_files="$(KIT_CELL_GDS) $(TILE_LAYOUT)/6_final.gds" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(CORE_LAYOUT)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(CORE_LAYOUT)/6_merge.log 2>&1 || { tail -20 $(CORE_LAYOUT)/6_merge.log; exit 1; }

floorplan-core: $(CORE_LAYOUT)/2_pdn.odb

place-core: $(CORE_LAYOUT)/3_place.odb

cts-core: $(CORE_LAYOUT)/4_cts.odb

grt-core: $(CORE_LAYOUT)/5_1_grt.odb

route-core: $(CORE_LAYOUT)/5_route.odb

final-core: $(CORE_LAYOUT)/6_final.gds

# TOP VIEWS
# The top's views are written as the tile's are, each corner in a session of
# its own with the tile's view of that corner.
CORE_ABSTRACT_STAGE := 6_final
CORE_VIEW_SDC := $(CORE_LAYOUT)/rast_core.views.sdc
CORE_LIBS := $(foreach view,slow typical fast,$(CORE_LAYOUT)/rast_core_$(view).lib)

.PHONY: core-views

$(CORE_LAYOUT)/rast_core.lef: $(CORE_FLOW)/abstract.tcl $(CORE_LAYOUT)/$(CORE_ABSTRACT_STAGE).odb
	$(call layout_stage,$<,$(CORE_LAYOUT),,,ABSTRACT_STAGE=$(CORE_ABSTRACT_STAGE))

$(CORE_VIEW_SDC): $(CORE_LAYOUT_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

core_view = $(call layout_stage,$<,$(CORE_LAYOUT),,$(CORE_VIEW_SDC),LAYOUT_CORNER=$(1) VIEW_NAME=$(2) VIEW_STAGE=$(CORE_ABSTRACT_STAGE) TILE_LEF=$(TILE_LAYOUT)/rast_tile.lef)

$(CORE_LAYOUT)/rast_core_slow.lib: $(CORE_FLOW)/views.tcl $(CORE_LAYOUT)/$(CORE_ABSTRACT_STAGE).odb $(CORE_VIEW_SDC) $(TILE_LIBS)
	$(call core_view,SS,slow)

$(CORE_LAYOUT)/rast_core_typical.lib: $(CORE_FLOW)/views.tcl $(CORE_LAYOUT)/$(CORE_ABSTRACT_STAGE).odb $(CORE_VIEW_SDC) $(TILE_LIBS)
	$(call core_view,TT,typical)

$(CORE_LAYOUT)/rast_core_fast.lib: $(CORE_FLOW)/views.tcl $(CORE_LAYOUT)/$(CORE_ABSTRACT_STAGE).odb $(CORE_VIEW_SDC) $(TILE_LIBS)
	$(call core_view,FF,fast)

core-views: $(CORE_LAYOUT)/rast_core.lef $(CORE_LAYOUT)/6_final.gds $(CORE_LIBS)

# TOP IN TWO ROWS
# The derivative lays out the row core's netlist in two rows of four tiles.
# Its floorplan, pins, power grid and clock trunk are its own, and its other
# stages run the row core's scripts with its settings.
CORE2X4_LAYOUT := build/layout/rast_core-2x4
CORE2X4_FLOW := flow/rast_core-2x4
CORE2X4_SETUP := $(CORE_FLOW)/setup.tcl $(CORE2X4_FLOW)/setup.tcl
CORE2X4_SOURCES := signoff/rast_core-2x4.sources.toml

core2x4_stage = $(call layout_stage,$<,$(CORE2X4_LAYOUT),$(CORE_LAYOUT_NETLIST),$(CORE_LAYOUT_SDC),TILE_LEF=$(TILE_LAYOUT)/rast_tile.lef \
	LAYOUT_SHIFT_SDC=$(CORE_LAYOUT_SHIFT_SDC) LAYOUT_VARIANT_SETUP=$(CORE2X4_FLOW)/setup.tcl)

.PHONY: floorplan-core-2x4 place-core-2x4 cts-core-2x4 grt-core-2x4 route-core-2x4 final-core-2x4 core-2x4-views

$(CORE2X4_LAYOUT)/1_1_floorplan.odb: $(CORE2X4_FLOW)/floorplan.tcl $(CORE_LAYOUT_NETLIST) $(TILE_VIEWS) $(CORE2X4_SETUP) $(LAYOUT_LIBRARY)
	$(core2x4_stage)

$(CORE2X4_LAYOUT)/1_2_pins.odb: $(CORE2X4_FLOW)/pins.tcl $(CORE2X4_LAYOUT)/1_1_floorplan.odb
	$(core2x4_stage)

$(CORE2X4_LAYOUT)/2_pdn.odb: $(CORE2X4_FLOW)/pdn.tcl $(CORE2X4_LAYOUT)/1_2_pins.odb
	$(core2x4_stage)
	cmp -s $(CORE2X4_LAYOUT)/2_power_sources.toml $(CORE2X4_SOURCES) \
	  || { echo "$(CORE2X4_SOURCES) differs from the feed points of this grid"; rm -f $@; exit 1; }

$(CORE2X4_LAYOUT)/2_2_scan.odb: $(CORE_FLOW)/scan.tcl $(CORE2X4_LAYOUT)/2_pdn.odb $(CORE2X4_SETUP)
	$(core2x4_stage)

$(CORE2X4_LAYOUT)/3_place.odb: $(CORE_FLOW)/place.tcl $(CORE2X4_FLOW)/port_runs.tcl $(CORE2X4_LAYOUT)/2_2_scan.odb $(CORE_LAYOUT_SDC)
	$(core2x4_stage)
	sed -n '1,3p' $(CORE2X4_LAYOUT)/3_place.rpt

$(CORE2X4_LAYOUT)/4_cts.odb: $(CORE_FLOW)/clock.tcl $(CORE_FLOW)/clocks.tcl $(CORE2X4_FLOW)/clock_trunk.tcl $(CORE2X4_LAYOUT)/3_place.odb $(CORE_LAYOUT_SHIFT_SDC) $(PNR_HOOKS)
	$(core2x4_stage)
	sed -n '1,4p' $(CORE2X4_LAYOUT)/4_cts.rpt

$(CORE2X4_LAYOUT)/5_1_grt.odb: $(CORE_FLOW)/global_route.tcl $(CORE2X4_LAYOUT)/4_cts.odb $(PNR_HOOKS)
	$(core2x4_stage)
	sed -n '1,4p' $(CORE2X4_LAYOUT)/5_1_grt.rpt

$(CORE2X4_LAYOUT)/5_route.odb: $(CORE_FLOW)/route.tcl $(CORE2X4_LAYOUT)/5_1_grt.odb
	$(core2x4_stage)
	sed -n '1,4p' $(CORE2X4_LAYOUT)/5_route.rpt

$(CORE2X4_LAYOUT)/5_route.spef: flow/lib/extract.tcl $(CORE2X4_LAYOUT)/5_route.odb
	$(call core_extract,$(CORE2X4_LAYOUT),5_route)

$(CORE2X4_LAYOUT)/5_2_eco.odb: $(CORE_FLOW)/eco.tcl $(CORE2X4_LAYOUT)/5_route.odb $(CORE2X4_LAYOUT)/5_route.spef $(ECO_LIBRARY) $(PNR_HOOKS)
	$(core2x4_stage)
	sed -n '1,4p' $(CORE2X4_LAYOUT)/5_2_eco.rpt

$(CORE2X4_LAYOUT)/5_2_eco.spef: flow/lib/extract.tcl $(CORE2X4_LAYOUT)/5_2_eco.odb
	$(call core_extract,$(CORE2X4_LAYOUT),5_2_eco)

$(CORE2X4_LAYOUT)/5_3_vt.odb: $(CORE_FLOW)/vt.tcl $(CORE2X4_LAYOUT)/5_2_eco.odb $(CORE2X4_LAYOUT)/5_2_eco.spef flow/lib/vt.tcl
	$(core2x4_stage)
	sed -n '1,4p' $(CORE2X4_LAYOUT)/5_3_vt.rpt

$(CORE2X4_LAYOUT)/6_final.odb: $(CORE_FLOW)/final.tcl $(CORE2X4_LAYOUT)/5_3_vt.odb
	$(core2x4_stage)

$(CORE2X4_LAYOUT)/6_final.def $(CORE2X4_LAYOUT)/6_final.v $(CORE2X4_LAYOUT)/6_final.spef: $(CORE2X4_LAYOUT)/6_final.odb

$(CORE2X4_LAYOUT)/klayout.lyt:
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(CORE_MACRO_LEFS) --reference-dir $(@D)

$(CORE2X4_LAYOUT)/6_final.gds: $(CORE2X4_LAYOUT)/6_final.odb $(CORE2X4_LAYOUT)/klayout.lyt $(TILE_LAYOUT)/6_final.gds
	GDS_ALLOW_EMPTY='fakeregfile_128x64|fakeram_256x128' $(KLAYOUT) -zz -rd design_name=rast_core -rd in_def=$(CORE2X4_LAYOUT)/6_final.def \
		-rd in_files="$(KIT_CELL_GDS) $(TILE_LAYOUT)/6_final.gds" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(CORE2X4_LAYOUT)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(CORE2X4_LAYOUT)/6_merge.log 2>&1 || { tail -20 $(CORE2X4_LAYOUT)/6_merge.log; exit 1; }

floorplan-core-2x4: $(CORE2X4_LAYOUT)/2_pdn.odb

place-core-2x4: $(CORE2X4_LAYOUT)/3_place.odb

cts-core-2x4: $(CORE2X4_LAYOUT)/4_cts.odb

grt-core-2x4: $(CORE2X4_LAYOUT)/5_1_grt.odb

route-core-2x4: $(CORE2X4_LAYOUT)/5_route.odb

final-core-2x4: $(CORE2X4_LAYOUT)/6_final.gds

# Views of the derivative, written as the row core's are.
CORE2X4_VIEW_SDC := $(CORE2X4_LAYOUT)/rast_core.views.sdc
CORE2X4_LIBS := $(foreach view,slow typical fast,$(CORE2X4_LAYOUT)/rast_core_$(view).lib)

$(CORE2X4_LAYOUT)/rast_core.lef: $(CORE_FLOW)/abstract.tcl $(CORE2X4_LAYOUT)/$(CORE_ABSTRACT_STAGE).odb
	$(call layout_stage,$<,$(CORE2X4_LAYOUT),,,ABSTRACT_STAGE=$(CORE_ABSTRACT_STAGE))

$(CORE2X4_VIEW_SDC): $(CORE_LAYOUT_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

core2x4_view = $(call layout_stage,$<,$(CORE2X4_LAYOUT),,$(CORE2X4_VIEW_SDC),LAYOUT_CORNER=$(1) VIEW_NAME=$(2) VIEW_STAGE=$(CORE_ABSTRACT_STAGE) TILE_LEF=$(TILE_LAYOUT)/rast_tile.lef)

$(CORE2X4_LAYOUT)/rast_core_slow.lib: $(CORE_FLOW)/views.tcl $(CORE2X4_LAYOUT)/$(CORE_ABSTRACT_STAGE).odb $(CORE2X4_VIEW_SDC) $(TILE_LIBS)
	$(call core2x4_view,SS,slow)

$(CORE2X4_LAYOUT)/rast_core_typical.lib: $(CORE_FLOW)/views.tcl $(CORE2X4_LAYOUT)/$(CORE_ABSTRACT_STAGE).odb $(CORE2X4_VIEW_SDC) $(TILE_LIBS)
	$(call core2x4_view,TT,typical)

$(CORE2X4_LAYOUT)/rast_core_fast.lib: $(CORE_FLOW)/views.tcl $(CORE2X4_LAYOUT)/$(CORE_ABSTRACT_STAGE).odb $(CORE2X4_VIEW_SDC) $(TILE_LIBS)
	$(call core2x4_view,FF,fast)

core-2x4-views: $(CORE2X4_LAYOUT)/rast_core.lef $(CORE2X4_LAYOUT)/6_final.gds $(CORE2X4_LIBS)

# PICTURES
# $(call layout_image,def,png,extra lefs,width in pixels,area in microns)
define layout_image
QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_LEFS='$(3)' IMAGE_WIDTH=$(4) IMAGE_AREA='$(5)' $(OPENROAD_RUN) scripts/layout_image.tcl > $(basename $(2)).log 2>&1 \
	|| { tail -20 $(basename $(2)).log; exit 1; }
endef

build/layout/rast_tile_placed.png: $(TILE_LAYOUT)/3_place.def scripts/layout_image.tcl
	$(call layout_image,$<,$@,,2400)

build/layout/rast_core_floorplan.png: $(CORE_LAYOUT)/1_floorplan.odb scripts/layout_image.tcl
	$(call layout_image,$(CORE_LAYOUT)/1_floorplan.def,$@,$(CORE_MACRO_LEFS),4800)

build/layout/rast_tile_routed.png: $(TILE_LAYOUT)/6_final.odb scripts/layout_image.tcl
	$(call layout_image,$(TILE_LAYOUT)/6_final.def,$@,,2400)

# The top is drawn at the latest stage given, whole and around the west end
# of the tiles' row, where the bank SRAMs, the first tile and its register
# files meet.
CORE_IMAGE_STAGE ?= 6_final
CORE_ZOOM_AREA := 0 0 260 116

build/layout/rast_core_$(CORE_IMAGE_STAGE).png: $(CORE_LAYOUT)/$(CORE_IMAGE_STAGE).odb scripts/layout_image.tcl
	$(call layout_image,$(CORE_LAYOUT)/$(CORE_IMAGE_STAGE).def,$@,$(CORE_MACRO_LEFS),4800)

build/layout/rast_core_$(CORE_IMAGE_STAGE)_zoom.png: $(CORE_LAYOUT)/$(CORE_IMAGE_STAGE).odb scripts/layout_image.tcl
	$(call layout_image,$(CORE_LAYOUT)/$(CORE_IMAGE_STAGE).def,$@,$(CORE_MACRO_LEFS),2400,$(CORE_ZOOM_AREA))

# The derivative is drawn at its floorplan, with pins, and routed.
build/layout/rast_core-2x4_floorplan.png: $(CORE2X4_LAYOUT)/1_2_pins.odb scripts/layout_image.tcl
	$(call layout_image,$(CORE2X4_LAYOUT)/1_2_pins.def,$@,$(CORE_MACRO_LEFS),2400)

build/layout/rast_core-2x4_routed.png: $(CORE2X4_LAYOUT)/6_final.odb scripts/layout_image.tcl
	$(call layout_image,$(CORE2X4_LAYOUT)/6_final.def,$@,$(CORE_MACRO_LEFS),2400)

layout-images: build/layout/rast_tile_placed.png build/layout/rast_core_floorplan.png build/layout/rast_tile_routed.png \
	build/layout/rast_core_$(CORE_IMAGE_STAGE).png build/layout/rast_core_$(CORE_IMAGE_STAGE)_zoom.png \
	build/layout/rast_core-2x4_floorplan.png build/layout/rast_core-2x4_routed.png

# LAYOUT TARGETS
# Clock, channel and flat timing figures, which the sign-off command does not
# measure.
TILE_MAX_INSERTION := 350
TILE_MAX_SKEW := 80
CORE_MAX_INSERTION := 595
CORE_MAX_SKEW := 100
MACRO_CLOCK_WINDOW := 30
CHANNEL_LIMIT := 10
MODEL_LIMIT := 10
LIBERTY_LIMIT := 5
CORE_TIMING_STAGE ?= 6_final
SCRIPT_RUN = $(PNR_RUN)

# CHECK INPUTS
# The checks read the layouts built here unless pointed at another set with
# the same file names. Only the check targets take these variables, so the
# layout rules keep to their own folders.
CHECK_TILE_LAYOUT ?= $(TILE_LAYOUT)
CHECK_CORE_LAYOUT ?= $(CORE_LAYOUT)
CHECK_RESULTS ?= build/layout/checks
CHECK_TILE_LIBS = $(foreach view,slow typical fast,$(CHECK_TILE_LAYOUT)/rast_tile_$(view).lib)
CHECK_CORE_LIBS = $(foreach view,slow typical fast,$(CHECK_CORE_LAYOUT)/rast_core_$(view).lib)

.PHONY: check-clocks check-channels flat-timing

# $(call run_check,script,log,environment)
define run_check
$(3) $(SCRIPT_RUN) $(1) > $(2) 2>&1 || status=1; grep -E '^(PASS|FAIL|Error)' $(2) | sed "s|^|$$(basename $(2) .log): |"
endef

define check_clocks_recipe
@mkdir -p $(CHECK_RESULTS); status=0; \
for corner in SS FF; do \
  $(call run_check,scripts/check_clocks.tcl,$(CHECK_RESULTS)/clocks_tile_$$corner.log,CHECK_PART=tile CHECK_CORNER=$$corner \
    CHECK_TILE=$(CHECK_TILE_LAYOUT) CHECK_CORE=$(CHECK_CORE_LAYOUT) CHECK_CORE_STAGE=$(CORE_TIMING_STAGE) CHECK_TILE_SDC=$(TILE_LAYOUT_SDC) \
    CHECK_TILE_INSERTION=$(TILE_MAX_INSERTION) CHECK_TILE_SKEW=$(TILE_MAX_SKEW)); \
  $(call run_check,scripts/check_clocks.tcl,$(CHECK_RESULTS)/clocks_flat_$$corner.log,CHECK_PART=flat CHECK_CORNER=$$corner \
    CHECK_TILE=$(CHECK_TILE_LAYOUT) CHECK_CORE=$(CHECK_CORE_LAYOUT) CHECK_CORE_STAGE=$(CORE_TIMING_STAGE) CHECK_CORE_SDC=$(CORE_LAYOUT_SDC) \
    CHECK_CORE_INSERTION=$(CORE_MAX_INSERTION) CHECK_CORE_SKEW=$(CORE_MAX_SKEW) CHECK_MACRO_WINDOW=$(MACRO_CLOCK_WINDOW)); \
done; exit $$status
endef

check-clocks: $(CHECK_TILE_LAYOUT)/6_final.odb $(CHECK_CORE_LAYOUT)/$(CORE_TIMING_STAGE).odb scripts/check_clocks.tcl
	$(check_clocks_recipe)

# The channels are set at the floorplan.
CHECK_CHANNEL_LAYOUT ?= $(CHECK_CORE_LAYOUT)/1_floorplan.odb

define check_channels_recipe
@mkdir -p $(CHECK_RESULTS); status=0; \
$(call run_check,scripts/check_channels.tcl,$(CHECK_RESULTS)/channels.log,CHECK_LAYOUT=$< CHECK_CHANNEL_LIMIT=$(CHANNEL_LIMIT)); \
exit $$status
endef

check-channels: $(CHECK_CHANNEL_LAYOUT) scripts/check_channels.tcl
	$(check_channels_recipe)

# The flat design and the top on the tile's views are timed in sessions of
# their own, one for each corner and mode, then the flat design again with
# the port budgets' reference registers of the modelled run, and each level's
# own arcs against its views at each corner. Each session leaves its exit
# status beside its log, and a missing status fails. The parts, corners,
# modes and levels can be narrowed for a single comparison, with the part
# that it reads from included.
FLAT_PARTS ?= flat model common arcs liberty
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
VIEW_LEVELS ?= rast_tile rast_core
VIEW_CORNERS ?= SS TT FF
flat_env = FLAT_TILE=$(CHECK_TILE_LAYOUT) FLAT_CORE=$(CHECK_CORE_LAYOUT) FLAT_CORE_STAGE=$(CORE_TIMING_STAGE) FLAT_RESULTS=$(CHECK_RESULTS) \
	FLAT_MODEL_LIMIT=$(MODEL_LIMIT) FLAT_LIBERTY_LIMIT=$(LIBERTY_LIMIT)

# $(call flat_session,log stem,environment)
define flat_session
{ rm -f $(CHECK_RESULTS)/$(1).status; $(flat_env) $(2) $(SCRIPT_RUN) scripts/flat_timing.tcl > $(CHECK_RESULTS)/$(1).log 2>&1; \
  echo $$? > $(CHECK_RESULTS)/$(1).status; } & sessions=$$((sessions + 1));
endef

define flat_timing_recipe
@mkdir -p $(CHECK_RESULTS); rm -f $(CHECK_RESULTS)/timing_*; sessions=0; \
for part in $(filter flat model common,$(FLAT_PARTS)); do \
  for corner in $(FLAT_CORNERS); do \
    for mode in $(FLAT_MODES); do \
      $(call flat_session,timing_$${part}_$${corner}_$$mode,FLAT_PART=$$part FLAT_CORNER=$$corner FLAT_MODE=$$mode \
        FLAT_SDC=constraints/rast_core.$$mode.sdc) \
    done; \
  done; wait; \
done; \
for part in $(filter arcs liberty,$(FLAT_PARTS)); do \
  for level in $(VIEW_LEVELS); do \
    for corner in $(VIEW_CORNERS); do \
      $(call flat_session,timing_$${part}_$${level}_$$corner,FLAT_PART=$$part FLAT_LEVEL=$$level FLAT_CORNER=$$corner) \
    done; \
  done; wait; \
done; \
status=0; \
for log in $(CHECK_RESULTS)/timing_*.log; do \
  grep -E '^(PASS|FAIL|Error)|WNS|largest|settles|for comparison' $$log | sed "s|^|$$(basename $$log .log): |"; \
  test "$$(cat $${log%.log}.status 2>/dev/null)" = 0 || status=1; \
done; \
test $$(ls $(CHECK_RESULTS)/timing_*.status | wc -l) -eq $$sessions || status=1; \
test $$sessions -gt 0 || status=1; \
exit $$status
endef

flat-timing: $(CHECK_TILE_LAYOUT)/6_final.odb $(CHECK_TILE_LIBS) $(CHECK_CORE_LAYOUT)/$(CORE_TIMING_STAGE).odb $(CHECK_CORE_LIBS) scripts/flat_timing.tcl
	$(flat_timing_recipe)

# DFT SIMULATION
# CHECK_SOURCE is the folder that holds rtl, tb and models, and the design
# files give the RTL of each level. The registers named in CHECK_KNOWN_TILE
# (inside the tile) and CHECK_KNOWN_CORE (the top's own) must be known after
# reset in every run that holds them.
CHECK_DFT ?= build/dftsim
CHECK_SOURCE ?= .
CHECK_TILE_DESIGN ?= designs/rast_tile.json
CHECK_CORE_DESIGN ?= designs/rast_core.json
CHECK_KNOWN_TILE ?= u_ctrl.tone u_ctrl.tone_held u_ctrl.band_tone u_drain.reverse
CHECK_KNOWN_CORE ?= u_loader.tone_next u_loader.part_tone u_broadcaster.tone_sent u_broadcaster.issue_tone
CORE_SCAN_STAGE ?= 6_final
check_sources = $(if $(filter .,$(CHECK_SOURCE)),$(1),$(addprefix $(CHECK_SOURCE)/,$(1)))
reset_sim = python3 scripts/reset_sim.py --sim '$(DFT_SIM)' $(if $(filter .,$(CHECK_SOURCE)),,--source $(CHECK_SOURCE)) \
	$(addprefix --tile-known ,$(CHECK_KNOWN_TILE))

.PHONY: scan-sim-tile scan-sim-core reset-sim

scan-sim-tile: $(CHECK_TILE_LAYOUT)/6_final.odb scripts/scan_shift.py scripts/scan_shift_tb.sv.in
	python3 scripts/scan_shift.py --sim '$(DFT_SIM)' --netlist $(CHECK_TILE_LAYOUT)/6_final.v --chains $(CHECK_TILE_LAYOUT)/scan_chains.txt --out $(CHECK_DFT)/scan_tile

define scan_sim_core_recipe
python3 scripts/scan_shift.py --sim '$(DFT_SIM)' --netlist $(CHECK_CORE_LAYOUT)/$(CORE_SCAN_STAGE).v --chains $(CHECK_CORE_LAYOUT)/scan_chains.txt \
	--tile-chains $(CHECK_CORE_LAYOUT)/tile_chains.txt --tile-netlist $(CHECK_TILE_LAYOUT)/6_final.v --tile-order $(CHECK_TILE_LAYOUT)/scan_chains.txt \
	$(addprefix --extra ,$(call check_sources,tb/rast_sim_pkg.sv $(MODELS))) --out $(CHECK_DFT)/scan_core
endef

# The tiles run as their routed netlist inside the top.
scan-sim-core: $(CHECK_CORE_LAYOUT)/$(CORE_SCAN_STAGE).odb $(CHECK_TILE_LAYOUT)/6_final.odb scripts/scan_shift.py scripts/scan_shift_tb.sv.in
	$(scan_sim_core_recipe)

reset-sim: $(CHECK_TILE_LAYOUT)/6_final.odb scripts/reset_sim.py scripts/reset_sim_tb.sv.in
	@status=0; \
	$(reset_sim) --design core --files $(CHECK_CORE_DESIGN) $(addprefix --known ,$(CHECK_KNOWN_CORE)) --out $(CHECK_DFT)/reset_core || status=1; \
	$(reset_sim) --design tile --files $(CHECK_TILE_DESIGN) --out $(CHECK_DFT)/reset_tile || status=1; \
	$(reset_sim) --design tile --netlist $(CHECK_TILE_LAYOUT)/6_final.v --out $(CHECK_DFT)/reset_tile_routed || status=1; \
	exit $$status

# CHECKS OF THE DERIVATIVE
# The top's checks run on the derivative's layouts, with their results in
# folders of their own. The tile's own arcs and views are the row core's, so
# the derivative's flat timing compares the views of its top only.
CHECK_CORE2X4_LAYOUT ?= $(CORE2X4_LAYOUT)
CORE2X4_CHECKS := check-clocks-2x4 check-channels-2x4 flat-timing-2x4 scan-sim-core-2x4
CHECK_CORE2X4_LIBS := $(foreach view,slow typical fast,$(CHECK_CORE2X4_LAYOUT)/rast_core_$(view).lib)

.PHONY: $(CORE2X4_CHECKS)

$(CORE2X4_CHECKS): CHECK_CORE_LAYOUT = $(CHECK_CORE2X4_LAYOUT)
$(CORE2X4_CHECKS): CHECK_RESULTS = build/layout/checks-2x4
$(CORE2X4_CHECKS): CHECK_DFT = build/dftsim-2x4
$(CORE2X4_CHECKS): CHECK_CHANNEL_LAYOUT = $(CHECK_CORE2X4_LAYOUT)/1_2_pins.odb
$(CORE2X4_CHECKS): VIEW_LEVELS = rast_core

check-clocks-2x4: $(CHECK_TILE_LAYOUT)/6_final.odb $(CHECK_CORE2X4_LAYOUT)/$(CORE_TIMING_STAGE).odb scripts/check_clocks.tcl
	$(check_clocks_recipe)

check-channels-2x4: $(CHECK_CORE2X4_LAYOUT)/1_2_pins.odb scripts/check_channels.tcl
	$(check_channels_recipe)

flat-timing-2x4: $(CHECK_TILE_LAYOUT)/6_final.odb $(CHECK_TILE_LIBS) $(CHECK_CORE2X4_LAYOUT)/$(CORE_TIMING_STAGE).odb $(CHECK_CORE2X4_LIBS) scripts/flat_timing.tcl
	$(flat_timing_recipe)

scan-sim-core-2x4: $(CHECK_CORE2X4_LAYOUT)/$(CORE_SCAN_STAGE).odb $(CHECK_TILE_LAYOUT)/6_final.odb scripts/scan_shift.py scripts/scan_shift_tb.sv.in
	$(scan_sim_core_recipe)

# DOCUMENT PICTURES
# The pictures in doc/images are reduced copies of the layout pictures.
.PHONY: doc-images
doc-images: layout-images
	convert build/layout/rast_tile_routed.png -resize 800x doc/images/rast_tile_routed.png
	convert build/layout/rast_core_6_final.png -resize 1600x doc/images/rast_core_routed.png
	convert build/layout/rast_core_6_final_zoom.png -resize 1200x doc/images/rast_core_routed_west.png
	convert build/layout/rast_core-2x4_floorplan.png -resize 1000x doc/images/rast_core-2x4_floorplan.png
	convert build/layout/rast_core-2x4_routed.png -resize 1000x doc/images/rast_core-2x4_routed.png
