# Top flow

TOP := brotli_encoder
TOP_BUILD ?= $(BUILD)/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_CONSTRAINTS := constraints/$(TOP)
TOP_VT ?= LVT RVT SLVT

# Engine views
# The engine flow writes the abstract and one timing view a corner.
# TOP_ENGINE_VIEWS=DIR runs the top on views from elsewhere.
TOP_ENGINE_VIEWS ?= $(ENGINE_BUILD)/views
TOP_ENGINE_LEF := $(TOP_ENGINE_VIEWS)/brotli_engine.lef
TOP_ENGINE_LIB_SS := $(TOP_ENGINE_VIEWS)/brotli_engine_SS.lib

# Synthesis
# The engine's Liberty cell takes the place of its RTL, so the engines stay
# hardened blocks and none of their logic enters the top netlist.
brotli_encoder_TOP := $(TOP)
brotli_encoder_RTL := rtl/$(TOP).v
brotli_encoder_RTL_FOLDERS := rtl
brotli_encoder_SDC := $(TOP_CONSTRAINTS)/func.sdc
brotli_encoder_LIBERTY := $(foreach vt,$(TOP_VT),$(call cell_liberty,SS,$(vt))) \
	$(call macro_liberty,fakeram_256x128) $(TOP_ENGINE_LIB_SS)
brotli_encoder_SYNTH_OUT := $(TOP_BUILD)/synth
$(eval $(call synthesis_rule,brotli_encoder))

$(brotli_encoder_SYNTH_OUT)/inputs.md5: $(TOP_ENGINE_LIB_SS)

# Layout settings
TOP_CELL_LEFS := $(foreach vt,$(TOP_VT),$(call cell_lef,$(vt)))
TOP_MACRO_LEFS := $(call macro_lef,fakeram_256x128) $(TOP_ENGINE_LEF)
TOP_LAYOUT_LIBERTY := $(brotli_encoder_LIBERTY)
TOP_FAST_LIBERTY := $(foreach vt,$(TOP_VT),$(call cell_liberty,FF,$(vt))) \
	$(call macro_liberty,fakeram_256x128) $(TOP_ENGINE_VIEWS)/brotli_engine_FF.lib
TOP_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
TOP_SCAN_SKIP := *reset_sync* *mbist_sync*
TOP_PLACE_DENSITY ?= 0.65
# The clock stage puts each staging bank's clock gate beside its bank
# (TOP_BANK_GATES=band keeps them in the engine port bands, as in release
# 1.0), and the ECO repairs the ingress data inputs' hold on their own
# branches with an 18 ps margin (empty: off, as in release 1.0); runs 120 to
# 124.
TOP_BANK_GATES ?= beside
TOP_ECO_INGRESS_HOLD_MARGIN ?= 18
TOP_LAYOUT_ENV = FLOW_DIR=$(TOP_FLOW) COMMON_DIR=flow/common RESULTS=$(TOP_BUILD) \
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(TOP_CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	LIBERTY="$(TOP_LAYOUT_LIBERTY)" DONT_USE="$(TOP_LAYOUT_DONT_USE)" \
	SDC=$(TOP_CONSTRAINTS)/layout.sdc RC_SETTINGS=$(RC_SETTINGS) TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Stage rule
# $(call top_stage,STAGE,SCRIPT,INPUTS,SETTINGS) runs SCRIPT when the
# contents of its inputs, the setup, the SDC or its settings change, and
# adds its wall time to stage_times.txt.
define top_stage
$(TOP_BUILD)/$(1).md5: $(3) FORCE
	$$(call update_stamp,$$@,$(3) $(TOP_FLOW)/setup.tcl $(TOP_CONSTRAINTS)/func.sdc $(TOP_CONSTRAINTS)/layout.sdc $(2),$(4))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).md5
	@echo "layout: $(TOP) $(1)"
	@start=$$$$(date +%s); \
	$(TOP_LAYOUT_ENV) $(4) $$(call run_layout,$(2),$(TOP_BUILD)/$(1).log) \
	  || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" >> $(TOP_BUILD)/stage_times.txt; \
	echo "layout: $(TOP) $(1) done in $$$$(( $$$$(date +%s) - start )) s"
endef

# Floorplan, macros, port bands, pins, taps and scan flops
$(eval $(call top_stage,1_floorplan,$(TOP_FLOW)/floorplan.tcl,$(brotli_encoder_SYNTH_OUT)/netlist.v $(TOP_ENGINE_LEF) flow/common/scan.tcl,NETLIST=$(brotli_encoder_SYNTH_OUT)/netlist.v SCAN_SKIP="$(TOP_SCAN_SKIP)"))

$(TOP)-floorplan: $(TOP_BUILD)/1_floorplan.odb
.PHONY: $(TOP)-floorplan

# Power grid
$(eval $(call top_stage,2_power_grid,$(TOP_FLOW)/power_grid.tcl,$(TOP_BUILD)/1_floorplan.odb,INPUT_DB=$(TOP_BUILD)/1_floorplan.odb))

$(TOP)-power_grid: $(TOP_BUILD)/2_power_grid.odb
.PHONY: $(TOP)-power_grid

# Placement
$(eval $(call top_stage,3_place,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/2_power_grid.odb flow/common/scan.tcl flow/common/reports.tcl,INPUT_DB=$(TOP_BUILD)/2_power_grid.odb REPORTS=$(TOP_BUILD)/reports PLACE_DENSITY=$(TOP_PLACE_DENSITY) SCAN_SKIP="$(TOP_SCAN_SKIP)"))

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/3_place.odb

$(TOP)-place: $(TOP_BUILD)/3_place.odb
.PHONY: $(TOP)-place

# Clock tree
# The engine views must carry the engines' clock insertion, so they come from
# the routed engine with propagated clocks; the stage stops on a view without.
$(eval $(call top_stage,4_clock,$(TOP_FLOW)/clock.tcl,$(TOP_BUILD)/3_place.odb $(TOP_ENGINE_LIB_SS) $(TOP_ENGINE_VIEWS)/brotli_engine_FF.lib $(TOP_FLOW)/clock_report.tcl flow/common/reports.tcl,INPUT_DB=$(TOP_BUILD)/3_place.odb REPORTS=$(TOP_BUILD)/reports FAST_LIBERTY="$(TOP_FAST_LIBERTY)" $(if $(TOP_BANK_GATES),BANK_GATES=$(TOP_BANK_GATES))))

$(TOP)-clock: $(TOP_BUILD)/4_clock.odb
.PHONY: $(TOP)-clock

# Routing
# As the engine's, the stage times every mode and the target fails on
# negative slack that signoff/pending does not list, but for the shift
# mode's hold. The flow first reads the shift constraints in the ECO, whose
# shift repair is the first to mend that hold, so it is judged after the
# ECO only.
TOP_MODE_SDC := $(foreach mode,func mbist shift,$(TOP_CONSTRAINTS)/$(mode).sdc)
$(eval $(call top_stage,5_route,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/4_clock.odb $(TOP_FLOW)/clock_report.tcl flow/common/reports.tcl flow/common/mode_slack.tcl $(TOP_MODE_SDC),INPUT_DB=$(TOP_BUILD)/4_clock.odb REPORTS=$(TOP_BUILD)/reports RCX_RULES=$(RCX_RULES) FAST_LIBERTY="$(TOP_FAST_LIBERTY)" MODE_CONSTRAINTS=$(TOP_CONSTRAINTS)))

$(TOP_BUILD)/5_route.def: $(TOP_BUILD)/5_route.odb

$(TOP)-route: $(TOP_BUILD)/5_route.odb
	@tclsh flow/common/slack_gate.tcl $(TOP) route $(TOP_BUILD)/reports/route_summary.txt signoff/pending shift_hold
.PHONY: $(TOP)-route

# Timing ECO on the routed top
# The functional repair comes first, then the shift mode's hold repair. The
# target judges every mode's setup and hold as the route target does.
$(eval $(call top_stage,6_eco,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/5_route.odb flow/common/reports.tcl flow/common/mode_slack.tcl $(TOP_MODE_SDC),INPUT_DB=$(TOP_BUILD)/5_route.odb REPORTS=$(TOP_BUILD)/reports RCX_RULES=$(RCX_RULES) FAST_LIBERTY="$(TOP_FAST_LIBERTY)" SHIFT_SDC=$(TOP_CONSTRAINTS)/shift.sdc MODE_CONSTRAINTS=$(TOP_CONSTRAINTS) $(if $(TOP_ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)) $(if $(TOP_ECO_INGRESS_HOLD_MARGIN),ECO_INGRESS_HOLD_MARGIN=$(TOP_ECO_INGRESS_HOLD_MARGIN))))

$(TOP_BUILD)/6_eco.def $(TOP_BUILD)/6_eco.v: $(TOP_BUILD)/6_eco.odb

$(TOP)-eco: $(TOP_BUILD)/6_eco.odb
	@tclsh flow/common/slack_gate.tcl $(TOP) eco $(TOP_BUILD)/reports/eco_summary.txt signoff/pending
.PHONY: $(TOP)-eco

# Picture of the placed top
$(TOP_BUILD)/reports/3_place.png: $(TOP_BUILD)/3_place.def flow/common/picture.tcl
	@echo "picture: $@"
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(TOP_CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	DEF=$< IMAGE=$@ WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

$(TOP)-place: $(TOP_BUILD)/reports/3_place.png

# Power sources for sign-off
# Each bump becomes feed points on the M9 straps of its net under its pad.
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/2_power_grid.odb $(TOP_FLOW)/bump_sources.tcl
	@echo "bumps: $@"
	@INPUT_DB=$< OUTPUT=$@ $(call run_layout,$(TOP_FLOW)/bump_sources.tcl,$(TOP_BUILD)/bump_sources.log) \
	  || { tail -20 $(TOP_BUILD)/bump_sources.log; exit 1; }

$(TOP)-place: $(TOP_BUILD)/power_sources.toml

# Floorplan and scan check of the placed top
TOP_CHECK_DEF ?= $(TOP_BUILD)/3_place.def
TOP_CHECK_LOG ?= $(TOP_BUILD)/check_floorplan.log
$(TOP)-check: $(TOP_CHECK_DEF)
	@echo "check: $(TOP_CHECK_DEF)"
	@status=0; \
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(TOP_CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	DEF=$(TOP_CHECK_DEF) FLOW_DIR=$(TOP_FLOW) COMMON_DIR=flow/common SCAN_SKIP="$(TOP_SCAN_SKIP)" \
	$(call run_layout,flow/check_floorplan.tcl,$(TOP_CHECK_LOG)) || status=$$?; \
	grep '^check:' $(TOP_CHECK_LOG) || true; exit $$status
.PHONY: $(TOP)-check

# Equivalence of the routed top with its RTL
# The engines are compared at their pins. The netlist is written from the
# database after the ECO, scan chains and clock tree included, and its copy for the
# check lacks the scan outputs.
brotli_encoder_EQUIV_OUT := $(TOP_BUILD)/equiv
brotli_encoder_EQUIV_NETLIST := $(brotli_encoder_EQUIV_OUT)/in/netlist.v
brotli_encoder_CLOCKS := clk axil_clk
brotli_encoder_CONSTANTS := scan_en=0
brotli_encoder_REMOVE_PORTS := scan_out
brotli_encoder_BLACKBOXES := brotli_engine

$(brotli_encoder_EQUIV_NETLIST): $(TOP_BUILD)/6_eco.odb $(TOP_FLOW)/netlist.tcl
	@echo "netlist: $@"
	@mkdir -p $(@D)
	@INPUT_DB=$< NETLIST=$(TOP_BUILD)/6_eco.v EQUIVALENCE_NETLIST=$@ REMOVE_PORTS="$(brotli_encoder_REMOVE_PORTS)" \
	$(call run_layout,$(TOP_FLOW)/netlist.tcl,$(TOP_BUILD)/netlist.log) \
	  || { tail -20 $(TOP_BUILD)/netlist.log; exit 1; }

$(eval $(call equivalence_rule,brotli_encoder))

# Views for the chip
# As the engine's, each corner has a session of its own with only its own
# Liberty loaded, the engines' views of that corner among it, and the SDC
# without its set_driving_cell lines. The wires come from the sign-off
# extraction of the top, whose one set of ASAP7 rules serves every corner.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_SOURCE ?= $(TOP_BUILD)/6_eco.odb
TOP_VIEW_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef
TOP_VIEW_CORNERS := SS FF TT
TOP_VIEW_SDC := $(TOP_BUILD)/views.sdc

$(TOP_VIEW_SDC): $(TOP_CONSTRAINTS)/func.sdc
	@mkdir -p $(@D)
	@sed '/^set_driving_cell/d' $< > $@

$(TOP_VIEW_SPEF):
	@echo "views: $@ is missing; run the top's sign-off first (signoff run signoff/$(TOP).toml --only ir)"
	@exit 1

# View rule
# $(call top_view,CORNER) writes the timing view of one corner, and the
# abstract with the slow one.
define top_view
$(TOP_VIEWS)/$(TOP)_$(1).lib $(if $(filter SS,$(1)),$(TOP_VIEWS)/$(TOP).lef) &: $(TOP_VIEW_SOURCE) $(TOP_VIEW_SPEF) $(TOP_FLOW)/views.tcl $(TOP_VIEW_SDC) $(TOP_ENGINE_VIEWS)/brotli_engine_$(1).lib
	@echo "views: $(TOP) $(1)"
	@$(TOP_LAYOUT_ENV) INPUT_DB=$(TOP_VIEW_SOURCE) SPEF=$(TOP_VIEW_SPEF) VIEWS=$(TOP_VIEWS) CORNER=$(1) SDC=$(TOP_VIEW_SDC) \
	LIBERTY="$(foreach vt,$(TOP_VT),$(call cell_liberty,$(1),$(vt))) $(call macro_liberty,fakeram_256x128) $(TOP_ENGINE_VIEWS)/brotli_engine_$(1).lib" \
	$$(call run_layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/views_$(1).log) \
	  || { tail -20 $(TOP_BUILD)/views_$(1).log; exit 1; }
endef
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_view,$(corner))))

$(TOP)-views: $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib)
.PHONY: $(TOP)-views

# Pictures for the documents
.PHONY: pictures
pictures: $(TOP_BUILD)/reports/3_place.png $(ENGINE_BUILD)/reports/3_place.png
	@mkdir -p doc/images
	cp $(TOP_BUILD)/reports/3_place.png doc/images/top_place.png
	cp $(ENGINE_BUILD)/reports/3_place.png doc/images/engine_place.png
