# TILE
TILE_LAYOUT := build/layout/rast_tile
TILE_LAYOUT_NETLIST := build/synth/rast_tile/rast_tile.v
TILE_LAYOUT_SDC := constraints/rast_tile.func.sdc
TILE_LAYOUT_SHIFT_SDC := constraints/rast_tile.shift.sdc
TILE_FLOW := flow/rast_tile
LAYOUT_LIBRARY := $(wildcard flow/lib/*.tcl)

export FLOW_HOME ?= /opt/orfs/flow

# $(call layout_stage,script,level folder,netlist,constraints,further environment)
define layout_stage
mkdir -p $(2)
LAYOUT_RESULTS=$(2) LAYOUT_NETLIST=$(3) LAYOUT_SDC='$(4)' $(5) $(PNR_RUN) $(1) > $(basename $@).log 2>&1 \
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

$(TILE_LAYOUT)/3_place.def $(TILE_LAYOUT)/3_place.v $(TILE_LAYOUT)/scan_chains.txt: $(TILE_LAYOUT)/3_place.odb

$(TILE_LAYOUT)/4_cts.odb: $(TILE_FLOW)/clock.tcl $(TILE_LAYOUT)/3_place.odb $(TILE_LAYOUT_SHIFT_SDC)
	$(tile_stage)
	sed -n '1,4p' $(TILE_LAYOUT)/4_cts.rpt

$(TILE_LAYOUT)/5_route.odb: $(TILE_FLOW)/route.tcl $(TILE_LAYOUT)/4_cts.odb
	$(tile_stage)
	sed -n '1,4p' $(TILE_LAYOUT)/5_route.rpt

$(TILE_LAYOUT)/6_final.odb: $(TILE_FLOW)/final.tcl $(TILE_LAYOUT)/5_route.odb
	$(tile_stage)

$(TILE_LAYOUT)/6_final.def $(TILE_LAYOUT)/6_final.v: $(TILE_LAYOUT)/6_final.odb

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

$(TILE_LAYOUT)/6_final.gds: $(TILE_LAYOUT)/6_final.def $(TILE_LAYOUT)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=rast_tile -rd in_def=$< -rd in_files="$(KIT_CELL_GDS)" -rd seal_file= \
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

# TILE ABSTRACT
TILE_ABSTRACT_STAGE := 6_final

$(TILE_LAYOUT)/rast_tile.lef: $(TILE_FLOW)/abstract.tcl $(TILE_LAYOUT)/$(TILE_ABSTRACT_STAGE).odb
	$(call layout_stage,$<,$(TILE_LAYOUT),,,ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE))

# TOP
CORE_LAYOUT := build/layout/rast_core
CORE_LAYOUT_NETLIST := build/synth/rast_core/rast_core.v
CORE_FLOW := flow/rast_core
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CORE_MACRO_LEFS := $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram_256x128.lef $(TILE_LAYOUT)/rast_tile.lef

core_stage = $(call layout_stage,$<,$(CORE_LAYOUT),$(CORE_LAYOUT_NETLIST),,TILE_LEF=$(TILE_LAYOUT)/rast_tile.lef)

.PHONY: floorplan-core

$(CORE_LAYOUT)/1_floorplan.odb: $(CORE_FLOW)/floorplan.tcl $(CORE_LAYOUT_NETLIST) $(TILE_LAYOUT)/rast_tile.lef $(CORE_FLOW)/setup.tcl $(LAYOUT_LIBRARY)
	$(core_stage)

$(CORE_LAYOUT)/2_pdn.odb: $(CORE_FLOW)/pdn.tcl $(CORE_LAYOUT)/1_floorplan.odb
	$(core_stage)

floorplan-core: $(CORE_LAYOUT)/2_pdn.odb

# PICTURES
# $(call layout_image,def,png,extra lefs,width in pixels)
define layout_image
QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_LEFS='$(3)' IMAGE_WIDTH=$(4) $(OPENROAD_RUN) scripts/layout_image.tcl > $(basename $(2)).log 2>&1 \
	|| { tail -20 $(basename $(2)).log; exit 1; }
endef

build/layout/rast_tile_placed.png: $(TILE_LAYOUT)/3_place.def scripts/layout_image.tcl
	$(call layout_image,$<,$@,,2400)

build/layout/rast_core_floorplan.png: $(CORE_LAYOUT)/1_floorplan.odb scripts/layout_image.tcl
	$(call layout_image,$(CORE_LAYOUT)/1_floorplan.def,$@,$(CORE_MACRO_LEFS),4800)

layout-images: build/layout/rast_tile_placed.png build/layout/rast_core_floorplan.png
