# bfe_slice flow

include flow/slice/config.mk

SLICE_DIR := build/slice
SLICE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bfe_slice.json"))["files"]))')
SLICE_SDC := flow/slice/bfe_slice.sdc
SLICE_NETLIST := $(SLICE_DIR)/synth/bfe_slice.v

# kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_TAP_CELL := TAPCELL_ASAP7_75t_R
kit_flavor = $(patsubst %VT,%,$1)
kit_liberty = $(foreach flavor,$(SLICE_FLAVORS), \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_$1_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$1_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_$1_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_$1_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$1_nldm_211120.lib.gz)
SLICE_CELL_LEFS := $(foreach flavor,$(SLICE_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call kit_flavor,$(flavor))_1x_220121a.lef)
SLICE_MACRO_LEFS := $(SLICE_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
SLICE_MACRO_LIBS := $(SLICE_MACROS:%=$(KIT_LIB_DIR)/%.lib)

# Liberty by corner, memories last
SLICE_LIBERTY_slow := $(call kit_liberty,SS) $(SLICE_MACRO_LIBS)
SLICE_LIBERTY_fast := $(call kit_liberty,FF) $(SLICE_MACRO_LIBS)
SLICE_LIBERTY_typical := $(call kit_liberty,TT) $(SLICE_MACRO_LIBS)

# stage environment, timed at the slow corner
SLICE_ENV = DESIGN=bfe_slice RESULTS=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(KIT_TECH_LEF) CELL_LEFS='$(SLICE_CELL_LEFS)' MACRO_LEFS='$(SLICE_MACRO_LEFS)' \
	LIBERTY='$(SLICE_LIBERTY_slow)' SDC=$(SLICE_SDC) NETLIST=$(SLICE_NETLIST) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)' SIGNOFF_ROLE=slow \
	UTILIZATION=$(SLICE_UTILIZATION) ASPECT=$(SLICE_ASPECT) CORE_MARGIN=$(SLICE_CORE_MARGIN) CORE_SIZE='$(SLICE_CORE_SIZE)' \
	PIN_LAYER=$(SLICE_PIN_LAYER) PIN_EDGE=$(SLICE_PIN_EDGE) \
	MACRO_HALO=$(SLICE_MACRO_HALO) HOLD_HALO=$(SLICE_HOLD_HALO) \
	TAP_CELL=$(KIT_TAP_CELL) TAP_DISTANCE=$(SLICE_TAP_DISTANCE) \
	STRAP_WIDTH=$(SLICE_STRAP_WIDTH) STRAP_SPACING=$(SLICE_STRAP_SPACING) \
	STRAP_PITCH=$(SLICE_STRAP_PITCH) STRAP_OFFSET=$(SLICE_STRAP_OFFSET) \
	SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) PLACE_DENSITY=$(SLICE_PLACE_DENSITY) \
	SCAN_ENABLE=scan_en SCAN_CHAINS=$(SLICE_SCAN_CHAINS)

# stage environment after placement, timed at the slow and fast corners
SLICE_CORNER_ENV = $(SLICE_ENV) LIBERTY_SLOW='$(SLICE_LIBERTY_slow)' LIBERTY_FAST='$(SLICE_LIBERTY_fast)' \
	CLOCK_PORT=gpu_clk CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) CLOCK_WIRE_LAYER=$(SLICE_CLOCK_WIRE_LAYER) \
	CLOCK_BUFFERS='$(SLICE_CLOCK_BUFFERS)' CLOCK_ROOT_BUFFER=$(SLICE_CLOCK_ROOT_BUFFER) \
	CLOCK_MAX_SLEW=$(SLICE_CLOCK_MAX_SLEW) CLOCK_MAX_SKEW=$(SLICE_CLOCK_MAX_SKEW) \
	CLOCK_MEMORY_BUFFER=$(SLICE_CLOCK_MEMORY_BUFFER) CLOCK_MEMORY_BUFFER_OFFSET=$(SLICE_CLOCK_MEMORY_BUFFER_OFFSET) \
	CLOCK_MEMORY_WIDE_BUFFER=$(SLICE_CLOCK_MEMORY_WIDE_BUFFER) CLOCK_FEED_BUFFER=$(SLICE_CLOCK_FEED_BUFFER) \
	CLOCK_SIZES='$(SLICE_CLOCK_SIZES)' CLOCK_SIZING_SLEW=$(SLICE_CLOCK_SIZING_SLEW) \
	MEMORY_STRIP=$(SLICE_MEMORY_STRIP) MEMORY_STRIP_LAYERS='$(SLICE_MEMORY_STRIP_LAYERS)' \
	MEMORY_STRIP_CLEARANCE=$(SLICE_MEMORY_STRIP_CLEARANCE) MEMORY_CORNER_WINDOW=$(SLICE_MEMORY_CORNER_WINDOW) \
	MEMORY_CORNER_LAYERS='$(SLICE_MEMORY_CORNER_LAYERS)' MEMORY_CORNER_ADJUSTMENT=$(SLICE_MEMORY_CORNER_ADJUSTMENT) \
	MEMORY_CORNER_MASTERS='$(SLICE_MEMORY_CORNER_MASTERS)' \
	SETUP_MARGIN=$(SLICE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) REPORTS=$(SLICE_DIR)/reports \
	FEET_TCL=$(SLICE_DIR)/floorplan/feet.tcl

SLICE_COMMON := flow/common/load.tcl flow/slice/config.mk $(SLICE_SDC)
SLICE_CORNERS := flow/common/corners.tcl flow/slice/config.mk $(SLICE_SDC)
SLICE_FLOORPLAN := $(addprefix $(SLICE_DIR)/floorplan/,outline.tcl macros.tcl feet.tcl pins.tcl floorplan.json)
SLICE_PICTURES := $(addprefix $(SLICE_DIR)/pictures/,floorplan.png place.png route.png clock.png)
SLICE_VIEWS := $(SLICE_DIR)/abstract/bfe_slice.lef \
	$(foreach corner,slow fast typical,$(SLICE_DIR)/abstract/bfe_slice_$(corner).lib)

.PHONY: slice slice-synth slice-floorplan slice-place slice-cts slice-global-route slice-route slice-eco slice-final slice-gds slice-abstract slice-clocks slice-pictures slice-check slice-early

slice: slice-gds slice-abstract slice-pictures slice-check slice-clocks
slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-place: $(SLICE_DIR)/3_3_place.odb
slice-cts: $(SLICE_DIR)/4_cts.odb
slice-global-route: $(SLICE_DIR)/5_1_global_route.odb
slice-route: $(SLICE_DIR)/5_2_route.odb
slice-eco: $(SLICE_DIR)/5_3_eco.odb
slice-final: $(SLICE_DIR)/6_final.odb
slice-gds: $(SLICE_DIR)/6_final.gds
slice-abstract: $(SLICE_VIEWS)
slice-pictures: $(SLICE_PICTURES)

# synthesis
$(SLICE_NETLIST): designs/bfe_slice.json $(SLICE_FILES) $(SLICE_SDC) flow/slice/config.mk tools/synth.tcl
	$(call synthesize,bfe_slice,$(SLICE_FILES),,$(SLICE_LIBERTY_slow),$(SLICE_SDC),$@,$(SLICE_DONT_USE))

# floorplan
$(SLICE_DIR)/survey.json: $(SLICE_NETLIST) flow/common/survey.tcl $(SLICE_COMMON)
	$(call layout,flow/common/survey.tcl,$(SLICE_DIR)/logs/1_survey.log,$(SLICE_ENV) SURVEY=$@)

$(SLICE_FLOORPLAN) &: $(SLICE_DIR)/survey.json flow/slice/floorplan.py flow/slice/config.mk
	@mkdir -p $(SLICE_DIR)/floorplan
	@env $(SLICE_ENV) python3 flow/slice/floorplan.py $< $(SLICE_DIR)/floorplan

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_FLOORPLAN) flow/slice/pdn.tcl \
		flow/common/floorplan.tcl flow/common/scan_swap.tcl $(SLICE_COMMON)
	$(call layout,flow/common/floorplan.tcl,$(SLICE_DIR)/logs/2_floorplan.log,$(SLICE_ENV) \
		OUTLINE_TCL=$(SLICE_DIR)/floorplan/outline.tcl MACROS_TCL=$(SLICE_DIR)/floorplan/macros.tcl \
		PINS_TCL=$(SLICE_DIR)/floorplan/pins.tcl PDN_TCL=flow/slice/pdn.tcl)

# placement
$(SLICE_DIR)/3_1_global_place.odb: $(SLICE_DIR)/2_floorplan.odb flow/common/global_place.tcl \
		flow/common/scan_stitch.tcl $(SLICE_COMMON)
	$(call layout,flow/common/global_place.tcl,$(SLICE_DIR)/logs/3_1_global_place.log,$(SLICE_ENV) INPUT_DB=$<)

$(SLICE_DIR)/3_2_resize.odb: $(SLICE_DIR)/3_1_global_place.odb flow/common/resize.tcl $(SLICE_COMMON)
	$(call layout,flow/common/resize.tcl,$(SLICE_DIR)/logs/3_2_resize.log,$(SLICE_ENV) INPUT_DB=$<)

$(SLICE_DIR)/3_3_place.odb: $(SLICE_DIR)/3_2_resize.odb flow/common/detail_place.tcl $(SLICE_COMMON)
	$(call layout,flow/common/detail_place.tcl,$(SLICE_DIR)/logs/3_3_place.log,$(SLICE_ENV) INPUT_DB=$< \
		REPORTS=$(SLICE_DIR)/reports)

# clock tree
$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/3_3_place.odb flow/common/cts.tcl flow/common/clock_sizing.tcl $(SLICE_CORNERS)
	$(call layout,flow/common/cts.tcl,$(SLICE_DIR)/logs/4_cts.log,$(SLICE_CORNER_ENV) INPUT_DB=$<)

# routing
$(SLICE_DIR)/5_1_global_route.odb: $(SLICE_DIR)/4_cts.odb flow/common/global_route.tcl $(SLICE_CORNERS)
	$(call layout,flow/common/global_route.tcl,$(SLICE_DIR)/logs/5_1_global_route.log,$(SLICE_CORNER_ENV) \
		INPUT_DB=$< CLOCK_TREE_BUILT=1)

$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/5_1_global_route.odb flow/common/route.tcl flow/common/markers.tcl \
		$(SLICE_CORNERS)
	$(call layout,flow/common/route.tcl,$(SLICE_DIR)/logs/5_2_route.log,$(SLICE_CORNER_ENV) \
		INPUT_DB=$< CLOCK_TREE_BUILT=1 ROUTE_TIME_LIMIT=$(SLICE_ROUTE_TIME_LIMIT) ROUTE_CALLS=$(SLICE_ROUTE_CALLS))

# repair on the extracted routes, and route the touched nets again
$(SLICE_DIR)/5_3_eco.odb: $(SLICE_DIR)/5_2_route.odb flow/common/eco.tcl flow/common/upsize.tcl flow/common/markers.tcl $(SLICE_CORNERS)
	$(call layout,flow/common/eco.tcl,$(SLICE_DIR)/logs/5_3_eco.log,$(SLICE_CORNER_ENV) \
		INPUT_DB=$< CLOCK_TREE_BUILT=1 ROUTE_TIME_LIMIT=$(SLICE_ROUTE_TIME_LIMIT) ROUTE_CALLS=$(SLICE_ROUTE_CALLS) \
		ECO_ROUNDS=$(SLICE_ECO_ROUNDS) ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN))

# fill, final database, DEF and netlist
$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/5_3_eco.odb flow/common/finish.tcl $(SLICE_CORNERS)
	$(call layout,flow/common/finish.tcl,$(SLICE_DIR)/logs/6_final.log,$(SLICE_CORNER_ENV) \
		INPUT_DB=$< CLOCK_TREE_BUILT=1 FILL_CELLS='$(SLICE_FILL_CELLS)')

# GDS, with the memories as black boxes
SLICE_CELL_GDS := $(foreach flavor,$(SLICE_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call kit_flavor,$(flavor))_220121a.gds)

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb flow/common/merge_gds.py
	@echo "merge: $@"
	@python3 flow/common/merge_gds.py --def $(SLICE_DIR)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_MACRO_LEFS) --gds $(SLICE_CELL_GDS) \
		--allow-empty '$(SLICE_BLACK_BOXES)' --out $@ > $(SLICE_DIR)/logs/6_gds.log 2>&1 \
		|| (tail -20 $(SLICE_DIR)/logs/6_gds.log; false)

# block views from the routed design, each corner in a session of its own
$(SLICE_DIR)/abstract/views.sdc: $(SLICE_SDC)
	mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

$(SLICE_DIR)/abstract/bfe_slice_%.lib: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/abstract/views.sdc flow/common/abstract.tcl
	$(call layout,flow/common/abstract.tcl,$(SLICE_DIR)/logs/7_abstract_$*.log,$(SLICE_ENV) INPUT_DB=$< \
		LIBERTY='$(SLICE_LIBERTY_$*)' SIGNOFF_ROLE=$* SIGNOFF_MODE=func SDC=$(SLICE_DIR)/abstract/views.sdc \
		CLOCK_TREE_BUILT=1 SPEF=$(SLICE_DIR)/6_final.spef CORNER=$* VIEW=$@)

$(SLICE_DIR)/abstract/bfe_slice.lef: $(SLICE_DIR)/6_final.odb flow/common/abstract.tcl
	$(call layout,flow/common/abstract.tcl,$(SLICE_DIR)/logs/7_abstract_lef.log,$(SLICE_ENV) INPUT_DB=$< \
		ABSTRACT=$@)

# pictures from the DEF
slice_picture = @echo "picture: $@"; mkdir -p $(dir $@) $(SLICE_DIR)/logs && \
	env $(SLICE_ENV) PICTURE_DEF=$(<:.odb=.def) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/common/picture.tcl > $(SLICE_DIR)/logs/$(notdir $(@:.png=)).picture.log 2>&1

$(SLICE_DIR)/pictures/floorplan.png: $(SLICE_DIR)/2_floorplan.odb flow/common/picture.tcl
	$(slice_picture)

$(SLICE_DIR)/pictures/place.png: $(SLICE_DIR)/3_3_place.odb flow/common/picture.tcl
	$(slice_picture)

$(SLICE_DIR)/pictures/route.png: $(SLICE_DIR)/6_final.odb flow/common/picture.tcl
	$(slice_picture)

$(SLICE_DIR)/pictures/clock.png: $(SLICE_DIR)/6_final.odb flow/common/clock_picture.tcl
	$(subst picture.tcl,clock_picture.tcl,$(slice_picture))

# clock tree slew, skew and insertion delay at every corner and mode
SLICE_CLOCK_LIMITS ?= typical=60 slow=60

slice-clocks: $(SLICE_DIR)/6_final.odb scripts/check_clocks.py scripts/check_clocks.tcl
	@LIBERTY_SLOW='$(SLICE_LIBERTY_slow)' LIBERTY_TYPICAL='$(SLICE_LIBERTY_typical)' LIBERTY_FAST='$(SLICE_LIBERTY_fast)' \
	python3 scripts/check_clocks.py --def $(SLICE_DIR)/6_final.def --spef $(SLICE_DIR)/6_final.spef --sdc $(SLICE_SDC) \
		--lef $(KIT_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_MACRO_LEFS) --out $(SLICE_DIR)/clocks \
		--slew-limit $(SLICE_CLOCK_LIMITS)

# floorplan and scan targets
SLICE_CHECK_STAGE ?= 3_3_place

slice-check: $(SLICE_DIR)/$(SLICE_CHECK_STAGE).odb
	python3 scripts/check_floorplan.py --def $(SLICE_DIR)/$(SLICE_CHECK_STAGE).def --targets flow/slice/targets.json \
		--settings flow/slice/config.mk --lef $(KIT_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_MACRO_LEFS)

# constraints and taps before routing
slice-early: $(SLICE_DIR)/3_3_place.odb
	signoff run signoff/bfe_slice.toml --early $(SLICE_DIR)/3_3_place.def
