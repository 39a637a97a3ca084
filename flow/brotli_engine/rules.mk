# Engine flow

ENGINE := brotli_engine
ENGINE_BUILD ?= $(BUILD)/$(ENGINE)
ENGINE_FLOW := flow/$(ENGINE)
ENGINE_CONSTRAINTS := constraints/$(ENGINE)

# Engine RTL
ENGINE_LANES ?= 6
ENGINE_VT ?= LVT RVT SLVT

# Synthesis
brotli_engine_TOP := $(ENGINE)
brotli_engine_RTL := rtl/brotli_engine.v
brotli_engine_RTL_FOLDERS := rtl
brotli_engine_SDC := $(ENGINE_CONSTRAINTS)/func.sdc
brotli_engine_PARAMETERS := LANES=$(ENGINE_LANES)
brotli_engine_RESETS := rst_n
brotli_engine_LIBERTY := $(foreach vt,$(ENGINE_VT),$(call cell_liberty,SS,$(vt))) $(call macro_liberty,$(SRAM_MACROS))
brotli_engine_SYNTH_OUT := $(ENGINE_BUILD)/synth
$(eval $(call synthesis_rule,brotli_engine))

# Layout settings
ENGINE_CELL_LEFS := $(foreach vt,$(ENGINE_VT),$(call cell_lef,$(vt)))
ENGINE_LAYOUT_LIBERTY := $(foreach vt,$(ENGINE_VT),$(call cell_liberty,SS,$(vt))) $(call macro_liberty,$(SRAM_MACROS))
ENGINE_FAST_LIBERTY := $(foreach vt,$(ENGINE_VT),$(call cell_liberty,FF,$(vt))) $(call macro_liberty,$(SRAM_MACROS))
ENGINE_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
ENGINE_LAYOUT_ENV = FLOW_DIR=$(ENGINE_FLOW) COMMON_DIR=flow/common RESULTS=$(ENGINE_BUILD) \
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(ENGINE_CELL_LEFS)" MACRO_LEFS="$(call macro_lef,$(SRAM_MACROS))" \
	LIBERTY="$(ENGINE_LAYOUT_LIBERTY)" DONT_USE="$(ENGINE_LAYOUT_DONT_USE)" \
	SDC=$(ENGINE_CONSTRAINTS)/func.sdc RC_SETTINGS=$(RC_SETTINGS) TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM roles by instance path
ENGINE_SRAM_PATHS := LITERAL_CODE_PATH='literal_code' COMMAND_FIFO_PATH='command_fifo' \
	LITERAL_FIFO_PATH='literal_fifo' INSERT_COPY_PATH='insert_copy'
ENGINE_SCAN_SKIP := *reset_sync* *bit_sync*

# Stage rule
# $(call engine_stage,STAGE,SCRIPT,INPUTS,SETTINGS) runs SCRIPT when the
# contents of its inputs, the setup, the SDC or its settings change.
define engine_stage
$(ENGINE_BUILD)/$(1).md5: $(3) FORCE
	$$(call update_stamp,$$@,$(3) $(ENGINE_FLOW)/setup.tcl $(ENGINE_CONSTRAINTS)/func.sdc $(2),$(4))

$(ENGINE_BUILD)/$(1).odb: $(ENGINE_BUILD)/$(1).md5
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(ENGINE_LAYOUT_ENV) $(4) $$(call run_layout,$(2),$(ENGINE_BUILD)/$(1).log) \
	  || { tail -30 $(ENGINE_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" >> $(ENGINE_BUILD)/stage_times.txt; \
	echo "layout: $(1) done in $$$$(( $$$$(date +%s) - start )) s"
endef

# Floorplan
# BAND_DEPTH is the depth of the logic band beside the SRAM row, and
# CHANNEL_SHARE the width of a pin channel over that of an end strip.
ENGINE_BAND_DEPTH ?= 26.0
ENGINE_CHANNEL_SHARE ?= 1.5
$(eval $(call engine_stage,1_floorplan,$(ENGINE_FLOW)/floorplan.tcl,$(brotli_engine_SYNTH_OUT)/netlist.v flow/common/scan.tcl,NETLIST=$(brotli_engine_SYNTH_OUT)/netlist.v $(ENGINE_SRAM_PATHS) SCAN_SKIP="$(ENGINE_SCAN_SKIP)" BAND_DEPTH=$(ENGINE_BAND_DEPTH) CHANNEL_SHARE=$(ENGINE_CHANNEL_SHARE)))

brotli_engine-floorplan: $(ENGINE_BUILD)/1_floorplan.odb
.PHONY: brotli_engine-floorplan

# Power grid
$(eval $(call engine_stage,2_power_grid,$(ENGINE_FLOW)/power_grid.tcl,$(ENGINE_BUILD)/1_floorplan.odb,INPUT_DB=$(ENGINE_BUILD)/1_floorplan.odb $(ENGINE_SRAM_PATHS)))

brotli_engine-power_grid: $(ENGINE_BUILD)/2_power_grid.odb
.PHONY: brotli_engine-power_grid

# Placement
ENGINE_PLACE_DENSITY ?= 0.60
$(eval $(call engine_stage,3_place,$(ENGINE_FLOW)/place.tcl,$(ENGINE_BUILD)/2_power_grid.odb flow/common/scan.tcl flow/common/reports.tcl,INPUT_DB=$(ENGINE_BUILD)/2_power_grid.odb REPORTS=$(ENGINE_BUILD)/reports PLACE_DENSITY=$(ENGINE_PLACE_DENSITY) SCAN_SKIP="$(ENGINE_SCAN_SKIP)"))

$(ENGINE_BUILD)/3_place.def: $(ENGINE_BUILD)/3_place.odb

brotli_engine-place: $(ENGINE_BUILD)/3_place.odb
.PHONY: brotli_engine-place

# Clock tree
# This stage and routing load the fast corner too, for hold repair.
$(eval $(call engine_stage,4_clock,$(ENGINE_FLOW)/clock.tcl,$(ENGINE_BUILD)/3_place.odb flow/common/reports.tcl,INPUT_DB=$(ENGINE_BUILD)/3_place.odb REPORTS=$(ENGINE_BUILD)/reports FAST_LIBERTY="$(ENGINE_FAST_LIBERTY)"))

brotli_engine-clock: $(ENGINE_BUILD)/4_clock.odb
.PHONY: brotli_engine-clock

# Routing
# The stage times every mode at SS and FF on its extracted wires, and the
# target fails on negative slack that signoff/pending does not list.
ENGINE_MODE_SDC := $(foreach mode,func mbist shift,$(ENGINE_CONSTRAINTS)/$(mode).sdc)
$(eval $(call engine_stage,5_route,$(ENGINE_FLOW)/route.tcl,$(ENGINE_BUILD)/4_clock.odb flow/common/reports.tcl flow/common/mode_slack.tcl $(ENGINE_MODE_SDC),INPUT_DB=$(ENGINE_BUILD)/4_clock.odb REPORTS=$(ENGINE_BUILD)/reports RCX_RULES=$(RCX_RULES) FAST_LIBERTY="$(ENGINE_FAST_LIBERTY)" MODE_CONSTRAINTS=$(ENGINE_CONSTRAINTS)))

$(ENGINE_BUILD)/5_route.def $(ENGINE_BUILD)/5_route.spef: $(ENGINE_BUILD)/5_route.odb

brotli_engine-route: $(ENGINE_BUILD)/5_route.odb
	@tclsh flow/common/slack_gate.tcl $(ENGINE) route $(ENGINE_BUILD)/reports/route_summary.txt signoff/pending
.PHONY: brotli_engine-route

# Picture of the placed engine
$(ENGINE_BUILD)/reports/3_place.png: $(ENGINE_BUILD)/3_place.def flow/common/picture.tcl
	@echo "picture: $@"
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(ENGINE_CELL_LEFS)" MACRO_LEFS="$(call macro_lef,$(SRAM_MACROS))" \
	DEF=$< IMAGE=$@ WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl > $(ENGINE_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/picture.log; exit 1; }

brotli_engine-place: $(ENGINE_BUILD)/reports/3_place.png

# Floorplan and scan check of the placed engine
ENGINE_CHECK_DEF ?= $(ENGINE_BUILD)/3_place.def
brotli_engine-check: $(ENGINE_CHECK_DEF)
	@echo "check: $(ENGINE_CHECK_DEF)"
	@status=0; \
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(ENGINE_CELL_LEFS)" MACRO_LEFS="$(call macro_lef,$(SRAM_MACROS))" \
	DEF=$(ENGINE_CHECK_DEF) FLOW_DIR=$(ENGINE_FLOW) COMMON_DIR=flow/common SCAN_SKIP="$(ENGINE_SCAN_SKIP)" \
	$(call run_layout,flow/check_floorplan.tcl,$(ENGINE_BUILD)/check_floorplan.log) || status=$$?; \
	grep '^check:' $(ENGINE_BUILD)/check_floorplan.log || true; exit $$status
.PHONY: brotli_engine-check

# Views for the top
# They come from the routed engine with its extracted wires and propagated
# clocks. Each corner has a session of its own with only its own
# Liberty loaded, since with several corners loaded every model takes the
# slow clock-to-output. The SDC loses its set_driving_cell lines, which
# name slow-corner cells and would be counted into every arc of the model.
# It is the memory BIST mode's, which differs from the functional one only
# in leaving mbist_en free, so that the views carry that pin's setup and
# hold and the top times the BIST enable into the engines.
ENGINE_VIEWS := $(ENGINE_BUILD)/views
ENGINE_VIEW_SOURCE ?= $(ENGINE_BUILD)/5_route.odb
ENGINE_VIEW_SPEF ?= $(ENGINE_BUILD)/5_route.spef
ENGINE_VIEW_CORNERS := SS FF TT
ENGINE_VIEW_SDC := $(ENGINE_BUILD)/views.sdc

$(ENGINE_VIEW_SDC): $(ENGINE_CONSTRAINTS)/mbist.sdc
	@mkdir -p $(@D)
	@sed '/^set_driving_cell/d' $< > $@

# View rule
# $(call engine_view,CORNER) writes the timing view of one corner, and the
# abstract with the slow one.
define engine_view
$(ENGINE_VIEWS)/brotli_engine_$(1).lib $(if $(filter SS,$(1)),$(ENGINE_VIEWS)/brotli_engine.lef) &: $(ENGINE_VIEW_SOURCE) $(ENGINE_VIEW_SPEF) $(ENGINE_FLOW)/views.tcl $(ENGINE_VIEW_SDC)
	@echo "views: $(1)"
	@$(ENGINE_LAYOUT_ENV) INPUT_DB=$(ENGINE_VIEW_SOURCE) SPEF=$(ENGINE_VIEW_SPEF) VIEWS=$(ENGINE_VIEWS) CORNER=$(1) SDC=$(ENGINE_VIEW_SDC) \
	LIBERTY="$(foreach vt,$(ENGINE_VT),$(call cell_liberty,$(1),$(vt))) $(call macro_liberty,$(SRAM_MACROS))" \
	$$(call run_layout,$(ENGINE_FLOW)/views.tcl,$(ENGINE_BUILD)/views_$(1).log) \
	  || { tail -20 $(ENGINE_BUILD)/views_$(1).log; exit 1; }
endef
$(foreach corner,$(ENGINE_VIEW_CORNERS),$(eval $(call engine_view,$(corner))))

brotli_engine-views: $(ENGINE_VIEWS)/brotli_engine.lef $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_VIEWS)/brotli_engine_$(corner).lib)
.PHONY: brotli_engine-views

# Equivalence of the placed engine with its RTL
# The netlist is written from the placed database, scan chains included, and
# its copy for the check lacks the scan outputs, which the RTL ties low.
brotli_engine_EQUIV_OUT := $(ENGINE_BUILD)/equiv
brotli_engine_EQUIV_NETLIST := $(brotli_engine_EQUIV_OUT)/in/netlist.v
brotli_engine_CLOCKS := clk
brotli_engine_CONSTANTS := scan_en=0
brotli_engine_REMOVE_PORTS := scan_out

# Prove the flow's last netlist, the routed one
$(brotli_engine_EQUIV_NETLIST): $(ENGINE_BUILD)/5_route.odb $(ENGINE_FLOW)/netlist.tcl
	@echo "netlist: $@"
	@mkdir -p $(@D)
	@INPUT_DB=$< NETLIST=$(ENGINE_BUILD)/5_route.v EQUIVALENCE_NETLIST=$@ REMOVE_PORTS="$(brotli_engine_REMOVE_PORTS)" \
	$(call run_layout,$(ENGINE_FLOW)/netlist.tcl,$(ENGINE_BUILD)/netlist.log) \
	  || { tail -20 $(ENGINE_BUILD)/netlist.log; exit 1; }

$(eval $(call equivalence_rule,brotli_engine))
