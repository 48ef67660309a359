# bfe_top flow

include flow/top/config.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_BUILD = build/top
TOP_LOGS = $(TOP_BUILD)/logs
TOP_SDC = flow/top/bfe_top.sdc
TOP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bfe_top.json"))["files"]))')

# kit views
top_liberty = $(foreach flavor,$(TOP_FLAVORS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_$1_nldm_2*.lib*))
top_cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(patsubst RVT,R,$1))_1x_220121a.lef
TOP_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS = $(foreach flavor,$(TOP_FLAVORS),$(call top_cell_lef,$(flavor)))

# slice views
ifeq ($(TOP_SLICE_SOURCE),estimate)
TOP_SLICE_DIR = $(TOP_BUILD)/slice_estimate
else
TOP_SLICE_DIR = build/slice/abstract
endif
TOP_SLICE_LEF = $(TOP_SLICE_DIR)/bfe_slice.lef
top_slice_lib = $(TOP_SLICE_DIR)/bfe_slice_$1.lib
TOP_LIBERTY_SLOW = $(call top_liberty,$(TOP_CORNER)) $(call top_slice_lib,slow)
TOP_LIBERTY_FAST = $(filter-out %_250407.lib.gz,$(call top_liberty,FF)) $(call top_slice_lib,fast)

TOP_NETLIST = $(TOP_BUILD)/synth/bfe_top.v
TOP_SURVEY = $(TOP_BUILD)/survey.json
TOP_FLOORPLAN = $(addprefix $(TOP_BUILD)/floorplan/,outline.tcl macros.tcl pins.tcl floorplan.json)

top_layout_env = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=bfe_top NETLIST=$(TOP_NETLIST) SDC=flow/top/place.sdc \
	TECH_LEF=$(TOP_TECH_LEF) CELL_LEFS='$(TOP_CELL_LEFS)' MACRO_LEFS='$(TOP_SLICE_LEF)' \
	LIBERTY='$(TOP_LIBERTY_SLOW)' SLICE_LIBERTY=$(call top_slice_lib,slow) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	RESULTS=$(TOP_BUILD) REPORTS=$(TOP_BUILD)/reports SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	TAP_CELL=TAPCELL_ASAP7_75t_R TAP_DISTANCE=$(TOP_TAP_DISTANCE) MACRO_HALO=$(TOP_MACRO_HALO) \
	M5_STRAP='$(TOP_M5_STRAP)' M6_STRAP='$(TOP_M6_STRAP)' M7_STRAP='$(TOP_M7_STRAP)' SLICE_M6_STRAP='$(TOP_SLICE_M6_STRAP)' \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) PLACE_DENSITY=$(TOP_PLACE_DENSITY) SCAN_ENABLE=scan_en \
	PORT_CELL_ROWS=$(TOP_PORT_CELL_ROWS)
TOP_COMMON = flow/common/load.tcl flow/top/config.mk flow/top/place.sdc $(TOP_SDC)

# stage environment after placement, timed at the slow and fast corners
top_corner_env = $(top_layout_env) LIBERTY_SLOW='$(TOP_LIBERTY_SLOW)' LIBERTY_FAST='$(TOP_LIBERTY_FAST)' \
	SLICE_LIBERTY_SLOW=$(call top_slice_lib,slow) SLICE_LIBERTY_FAST=$(call top_slice_lib,fast) \
	CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) \
	CLOCK_BUFFERS='$(TOP_CLOCK_BUFFERS)' CLOCK_ROOT_BUFFER=$(TOP_CLOCK_ROOT_BUFFER) \
	CLOCK_MAX_SLEW=$(TOP_CLOCK_MAX_SLEW) CLOCK_MAX_SKEW=$(TOP_CLOCK_MAX_SKEW) TREE_SDC=$(TOP_SDC) \
	CLOCK_SIZES='$(TOP_CLOCK_SIZES)' CLOCK_SIZING_SLEW=$(TOP_CLOCK_SIZING_SLEW) \
	CLOCK_SPLIT_LENGTH=$(TOP_CLOCK_SPLIT_LENGTH) CLOCK_SPLIT_BUFFER=$(TOP_CLOCK_SPLIT_BUFFER) \
	CLOCK_BUFFER_DISTANCE=$(TOP_CLOCK_BUFFER_DISTANCE) \
	SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) BUS_LAYERS=$(TOP_BUS_LAYERS) \
	BUS_SPREAD='$(TOP_BUS_SPREAD)'
top_routed_env = $(top_corner_env) SDC=$(TOP_SDC) CLOCK_TREE_BUILT=1
TOP_CORNERS = flow/common/corners.tcl flow/top/paths.tcl flow/top/config.mk flow/top/place.sdc $(TOP_SDC)

.PHONY: top top-synth top-floorplan top-place top-report top-early top-pictures top-check \
	top-cts top-global-route top-route top-final top-gds top-abstract top-route-pictures top-clocks

top: top-report top-pictures top-gds top-abstract

# slice stand-in from the planned outline
$(addprefix $(TOP_BUILD)/slice_estimate/bfe_slice,.lef _slow.lib _typical.lib _fast.lib) &: flow/top/slice_estimate.py rtl/bfe_slice.sv
	python3 flow/top/slice_estimate.py --out $(TOP_BUILD)/slice_estimate

# synthesis with the slices as black boxes
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_FILES) $(TOP_SDC) designs/bfe_top.json flow/top/config.mk tools/synth.tcl $(call top_slice_lib,slow)
	$(call synthesize,bfe_top,$(TOP_FILES),bfe_slice,$(TOP_LIBERTY_SLOW),$(TOP_SDC),$@,$(TOP_DONT_USE))

# floorplan
$(TOP_SURVEY): $(TOP_NETLIST) $(TOP_SLICE_LEF) flow/common/survey.tcl $(TOP_COMMON)
	$(call layout,flow/common/survey.tcl,$(TOP_LOGS)/1_survey.log,$(top_layout_env) SURVEY=$@)

$(TOP_FLOORPLAN) &: $(TOP_SURVEY) flow/top/floorplan.py flow/top/config.mk $(TOP_SLICE_LEF)
	python3 flow/top/floorplan.py --survey $(TOP_SURVEY) --slice-lef $(TOP_SLICE_LEF) --out $(TOP_BUILD)/floorplan \
		--margin $(TOP_MARGIN) --channel $(TOP_CHANNEL) --spine $(TOP_SPINE) \
		--keepout $(TOP_KEEPOUT) --keepout-halo $(TOP_KEEPOUT_HALO) --keepout-x $(TOP_KEEPOUT_X) --keepout-y $(TOP_KEEPOUT_Y) \
		--m5-strap $(TOP_M5_STRAP) --m6-strap $(TOP_M6_STRAP) --m7-strap $(TOP_M7_STRAP) --l2-spread $(TOP_L2_PIN_SPREAD)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_FLOORPLAN) flow/top/keepout.tcl flow/top/pdn.tcl \
		flow/common/floorplan.tcl flow/common/scan_swap.tcl $(TOP_COMMON)
	$(call layout,flow/common/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log,$(top_layout_env) \
		OUTLINE_TCL=$(TOP_BUILD)/floorplan/outline.tcl MACROS_TCL=$(TOP_BUILD)/floorplan/macros.tcl \
		PINS_TCL=$(TOP_BUILD)/floorplan/pins.tcl PDN_TCL=flow/top/pdn.tcl)

# placement
top-place: $(TOP_BUILD)/3_3_place.odb

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/global_place.tcl flow/top/scan_stitch.tcl $(TOP_COMMON)
	$(call layout,flow/top/global_place.tcl,$(TOP_LOGS)/3_1_global_place.log,$(top_layout_env) INPUT_DB=$<)

$(TOP_BUILD)/3_2_resize.odb: $(TOP_BUILD)/3_1_global_place.odb flow/common/resize.tcl $(TOP_COMMON)
	$(call layout,flow/common/resize.tcl,$(TOP_LOGS)/3_2_resize.log,$(top_layout_env) INPUT_DB=$<)

$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/3_2_resize.odb flow/top/detail_place.tcl flow/top/port_cells.tcl $(TOP_COMMON)
	$(call layout,flow/top/detail_place.tcl,$(TOP_LOGS)/3_3_place.log,$(top_layout_env) INPUT_DB=$<)

# paths and congestion of the placed top
top-report: $(TOP_BUILD)/reports/3_4_report.txt

$(TOP_BUILD)/reports/3_4_report.txt: $(TOP_BUILD)/3_3_place.odb flow/top/report.tcl flow/top/paths.tcl $(TOP_COMMON)
	$(call layout,flow/top/report.tcl,$(TOP_LOGS)/3_4_report.log,$(top_layout_env) INPUT_DB=$< REPORT=$@)

# clock trees
top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_3_place.odb flow/top/cts.tcl flow/top/clock_balance.tcl flow/common/clock_sizing.tcl $(TOP_CORNERS)
	$(call layout,flow/top/cts.tcl,$(TOP_LOGS)/4_cts.log,$(top_corner_env) SDC=$(TOP_SDC) INPUT_DB=$<)

# routing
top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-route: $(TOP_BUILD)/5_2_route.odb

# The router may end a call early with markers left, and a further call goes on from its wires.
TOP_ROUTE_CALLS ?= 3

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/4_cts.odb flow/top/global_route.tcl flow/top/bus_layers.tcl \
		flow/top/spread_buses.tcl flow/top/slice_straps.tcl $(TOP_CORNERS)
	$(call layout,flow/top/global_route.tcl,$(TOP_LOGS)/5_1_global_route.log,$(top_routed_env) INPUT_DB=$<)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_global_route.odb flow/common/route.tcl flow/common/markers.tcl \
		$(TOP_CORNERS)
	$(call layout,flow/common/route.tcl,$(TOP_LOGS)/5_2_route.log,$(top_routed_env) INPUT_DB=$< \
		ROUTE_TIME_LIMIT=$(TOP_ROUTE_TIME_LIMIT) ROUTE_CALLS=$(TOP_ROUTE_CALLS))

# repair on the extracted routes, and route the touched nets again
# Slew is repaired only on the nets that come within TOP_ECO_SLEW_MARGIN percent of the libraries'
# 320 ps limit: a repair of the whole design buffers thousands of nets over the slices for edges that
# no limit asks for. The margin covers sign-off's slower reading of heavily loaded drivers (1.125 ns
# against the router's 0.52 ns at one INVx1 loaded past its table). A second round repairs what the
# first round's new wires leave. The first routed top held -0.8 ps of hold at the fast corner.
TOP_ECO_ROUNDS ?= 2
TOP_ECO_REPAIRS ?= slew setup hold
TOP_ECO_SLEW_LIMIT ?= 320
TOP_ECO_SLEW_MARGIN ?= 15
TOP_ECO_HOLD_MARGIN ?= 5
# the func mode's constant test controls, set free while slew is listed and repaired
TOP_ECO_SLEW_CONSTANTS ?= scan_en=0 scan_mode=0

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb flow/common/eco.tcl flow/common/upsize.tcl flow/common/markers.tcl \
		$(TOP_CORNERS)
	$(call layout,flow/common/eco.tcl,$(TOP_LOGS)/5_3_eco.log,$(top_routed_env) INPUT_DB=$< \
		ROUTE_TIME_LIMIT=$(TOP_ROUTE_TIME_LIMIT) ROUTE_CALLS=$(TOP_ROUTE_CALLS) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
		ECO_REPAIRS='$(TOP_ECO_REPAIRS)' ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_SLEW_CONSTANTS='$(TOP_ECO_SLEW_CONSTANTS)' \
		ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN))

# last setup and slew misses on the routed top: the slowest buffer of each failing path and each
# buffer that drives a pin over the slew limit grow two sizes, timed on the extracted wires, and the
# changed nets are routed again
$(TOP_BUILD)/5_4_fix.odb: $(TOP_BUILD)/5_3_eco.odb flow/common/eco.tcl flow/common/upsize.tcl flow/common/markers.tcl \
		$(TOP_CORNERS)
	$(call layout,flow/common/eco.tcl,$(TOP_LOGS)/5_4_fix.log,$(top_routed_env) INPUT_DB=$< \
		ROUTE_TIME_LIMIT=$(TOP_ROUTE_TIME_LIMIT) ROUTE_CALLS=$(TOP_ROUTE_CALLS) ECO_ROUNDS=1 ECO_REPAIRS=upsize \
		ECO_STAGE=5_4_fix ECO_MARKERS=5_3_eco_drc.rpt)

# L2 inputs that the tester's driver takes near the slew limit in the test modes: each one gets a
# repeater in the nearest top row, within TOP_PORT_WIRE_REACH um of its pin sideways and
# TOP_PORT_WIRE_DEPTH um of the north edge (flow/top/port_wires.tcl). The margin is the routed
# repair's, since the flow's extraction reads these wires lower than the sign-off command does.
TOP_PORT_WIRE_MODE ?= shift
TOP_PORT_WIRE_MARGIN ?= 15
TOP_PORT_WIRE_REACH ?= 4
TOP_PORT_WIRE_DEPTH ?= 6
TOP_PORT_REPEATER ?= BUFx4f_ASAP7_75t_L

$(TOP_BUILD)/5_5_ports.odb: $(TOP_BUILD)/5_4_fix.odb flow/top/port_wires.tcl flow/common/markers.tcl $(TOP_CORNERS)
	$(call layout,flow/top/port_wires.tcl,$(TOP_LOGS)/5_5_ports.log,$(top_routed_env) INPUT_DB=$< \
		SIGNOFF_MODE=$(TOP_PORT_WIRE_MODE) ROUTE_TIME_LIMIT=$(TOP_ROUTE_TIME_LIMIT) ROUTE_CALLS=$(TOP_ROUTE_CALLS) \
		PORT_WIRE_LIMIT=$(TOP_ECO_SLEW_LIMIT) PORT_WIRE_MARGIN=$(TOP_PORT_WIRE_MARGIN) \
		PORT_WIRE_REACH=$(TOP_PORT_WIRE_REACH) PORT_WIRE_DEPTH=$(TOP_PORT_WIRE_DEPTH) PORT_REPEATER=$(TOP_PORT_REPEATER))

# fill, final database, DEF and netlist
top-final: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_5_ports.odb flow/common/finish.tcl $(TOP_CORNERS)
	$(call layout,flow/common/finish.tcl,$(TOP_LOGS)/6_final.log,$(top_routed_env) INPUT_DB=$< \
		FILL_CELLS='$(TOP_FILL_CELLS)')

# GDS, with the routed slice and its memories as black boxes
top-gds: $(TOP_BUILD)/6_final.gds

TOP_CELL_GDS = $(foreach flavor,$(TOP_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(patsubst RVT,R,$(flavor)))_220121a.gds)
TOP_SLICE_GDS = build/slice/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_SLICE_GDS) flow/common/merge_gds.py
	@echo "merge: $@"
	@python3 flow/common/merge_gds.py --def $(TOP_BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) --gds $(TOP_CELL_GDS) $(TOP_SLICE_GDS) \
		--allow-empty '$(TOP_BLACK_BOXES)' --out $@ > $(TOP_LOGS)/6_gds.log 2>&1 \
		|| (tail -20 $(TOP_LOGS)/6_gds.log; false)

# block views from the final database, each corner in a session of its own
TOP_VIEWS = $(TOP_BUILD)/abstract/bfe_top.lef $(foreach corner,slow fast,$(TOP_BUILD)/abstract/bfe_top_$(corner).lib)
TOP_VIEW_LIBERTY_slow = $(TOP_LIBERTY_SLOW)
TOP_VIEW_LIBERTY_fast = $(TOP_LIBERTY_FAST)

top-abstract: $(TOP_VIEWS)

$(TOP_BUILD)/abstract/views.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

$(TOP_BUILD)/abstract/bfe_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/abstract/views.sdc flow/common/abstract.tcl
	$(call layout,flow/common/abstract.tcl,$(TOP_LOGS)/7_abstract_$*.log,$(top_layout_env) INPUT_DB=$< \
		LIBERTY='$(TOP_VIEW_LIBERTY_$*)' SIGNOFF_ROLE=$* SIGNOFF_MODE=func SDC=$(TOP_BUILD)/abstract/views.sdc \
		CLOCK_TREE_BUILT=1 SPEF=$(TOP_BUILD)/6_final.spef CORNER=$* VIEW=$@)

$(TOP_BUILD)/abstract/bfe_top.lef: $(TOP_BUILD)/6_final.odb flow/common/abstract.tcl
	$(call layout,flow/common/abstract.tcl,$(TOP_LOGS)/7_abstract_lef.log,$(top_layout_env) INPUT_DB=$< \
		ABSTRACT=$@)

# constraints and taps before routing
top-early: $(TOP_BUILD)/3_3_place.odb
	signoff run signoff/bfe_top.toml --early $(TOP_BUILD)/3_3_place.def

# layout pictures
top-pictures: $(TOP_BUILD)/pictures/floorplan.png $(TOP_BUILD)/pictures/place.png
top-route-pictures: $(TOP_BUILD)/pictures/cts.png $(TOP_BUILD)/pictures/clock.png $(TOP_BUILD)/pictures/global_route.png \
	$(TOP_BUILD)/pictures/route.png $(TOP_BUILD)/pictures/port_repeater.svg $(TOP_BUILD)/pictures/port_repeater_top.svg

top_picture = @echo "picture: $@"; mkdir -p $(dir $@) $(TOP_LOGS) && \
	env $(top_layout_env) PICTURE_DEF=$(<:.odb=.def) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/common/picture.tcl > $(TOP_LOGS)/$(notdir $(@:.png=)).picture.log 2>&1

$(TOP_BUILD)/pictures/floorplan.png: $(TOP_BUILD)/2_floorplan.odb flow/common/picture.tcl
	$(top_picture)

$(TOP_BUILD)/pictures/place.png: $(TOP_BUILD)/3_3_place.odb flow/common/picture.tcl
	$(top_picture)

$(TOP_BUILD)/pictures/cts.png: $(TOP_BUILD)/4_cts.odb flow/common/picture.tcl
	$(top_picture)

$(TOP_BUILD)/pictures/clock.png: $(TOP_BUILD)/4_cts.odb flow/common/clock_picture.tcl
	$(subst picture.tcl,clock_picture.tcl,$(top_picture))

$(TOP_BUILD)/pictures/global_route.png: $(TOP_BUILD)/5_1_global_route.odb flow/common/picture.tcl
	$(top_picture)

$(TOP_BUILD)/pictures/route.png: $(TOP_BUILD)/6_final.odb flow/common/picture.tcl
	$(top_picture)

# the nets into and out of the L2 input repeaters of 5_5_ports: the whole way down to the loads (the
# y axis at a tenth of the x axis' scale), and the top 4.5 um at one scale
top_repeater_picture = @echo "picture: $@"; mkdir -p $(dir $@) && python3 scripts/net_picture.py \
	--def $(TOP_BUILD)/6_final.def --lef $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) --cells 'port_repeater*' --out $@

$(TOP_BUILD)/pictures/port_repeater.svg: $(TOP_BUILD)/6_final.odb scripts/net_picture.py
	$(top_repeater_picture) --margin 2 --xscale 60 --yscale 6

$(TOP_BUILD)/pictures/port_repeater_top.svg: $(TOP_BUILD)/6_final.odb scripts/net_picture.py
	$(top_repeater_picture) --margin 1 --height 4.5 --xscale 100 --yscale 100

# floorplan targets
TOP_CHECK_STAGE ?= 3_3_place

top-check: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb
	python3 scripts/check_floorplan.py --def $(TOP_BUILD)/$(TOP_CHECK_STAGE).def --targets flow/top/targets.json \
		--settings flow/top/config.mk --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF)

# clock tree slew, skew and insertion delay at every corner and mode, for each clock
TOP_LIBERTY_TYPICAL = $(call top_liberty,TT) $(call top_slice_lib,typical)
TOP_CLOCK_LIMITS ?= typical=60 slow=60

top-clocks: $(TOP_BUILD)/6_final.odb scripts/check_clocks.py scripts/check_clocks.tcl
	@for clock in gpu_clk fabric_clk; do \
	  LIBERTY_SLOW='$(TOP_LIBERTY_SLOW)' LIBERTY_TYPICAL='$(TOP_LIBERTY_TYPICAL)' LIBERTY_FAST='$(TOP_LIBERTY_FAST)' \
	  python3 scripts/check_clocks.py --def $(TOP_BUILD)/6_final.def --spef $(TOP_BUILD)/6_final.spef --sdc $(TOP_SDC) \
	    --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) --clock $$clock --out $(TOP_BUILD)/clocks/$$clock \
	    --slew-limit $(TOP_CLOCK_LIMITS) || exit 1; \
	done

# flat timing of the final layouts as the sign-off command extracted them, each mode and corner
# in a session of its own
FLAT_SOURCE ?= build/signoff
FLAT_DIR = build/flat
FLAT_LIBERTY_slow = $(call top_liberty,SS) $(SLICE_MACRO_LIBS)
FLAT_LIBERTY_fast = $(filter-out %_250407.lib.gz,$(call top_liberty,FF)) $(SLICE_MACRO_LIBS)
FLAT_SPEF_slow = SS
FLAT_SPEF_fast = FF
FLAT_REPORTS = $(foreach mode,func shift capture,$(foreach corner,slow fast,$(FLAT_DIR)/$(mode)_$(corner).txt))

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)
	@failed=0; for report in $(FLAT_REPORTS); do \
	  echo "flat timing: $$report"; grep -E "^(pass|FAIL) " $$report; \
	  test "$$(grep -c -E '^pass ' $$report)" = 2 || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: pass"

$(FLAT_REPORTS): $(FLAT_DIR)/%.txt: flow/top/flat_timing.tcl $(TOP_SDC) \
		$(FLAT_SOURCE)/bfe_top/layout/final.v $(FLAT_SOURCE)/bfe_slice/layout/final.v
	$(call layout,flow/top/flat_timing.tcl,$(FLAT_DIR)/$*.log,LIBERTY='$(FLAT_LIBERTY_$(word 2,$(subst _, ,$*)))' \
		SDC=$(TOP_SDC) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
		TOP_NETLIST=$(FLAT_SOURCE)/bfe_top/layout/final.v SLICE_NETLIST=$(FLAT_SOURCE)/bfe_slice/layout/final.v \
		TOP_SPEF=$(FLAT_SOURCE)/bfe_top/parasitics/$(FLAT_SPEF_$(word 2,$(subst _, ,$*))).spef \
		SLICE_SPEF=$(FLAT_SOURCE)/bfe_slice/parasitics/$(FLAT_SPEF_$(word 2,$(subst _, ,$*))).spef)
