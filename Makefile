# Brotli block encoder

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

THREADS ?= 8
OPENROAD ?= openroad
BUILD ?= build

# ASAP7 kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Select Liberty by corner and threshold voltage
# $(call cell_liberty,SS,LVT) gives the five standard-cell files of one flavour
cell_liberty = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib
cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_1x_220121a.lef

# Name the SRAM views
SRAM_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256
macro_liberty = $(foreach m,$(1),$(LIB_DIR)/$(m).lib)
macro_lef = $(foreach m,$(1),$(PLATFORM_DIR)/lef/$(m).lef)

# Content stamps
# $(call update_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the
# contents of FILES or the SETTINGS text change, so a stage reruns on a
# real change and not on a newer date.
define update_stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2); printf '%s\n' "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "make brotli_engine-synth      engine synthesis only"
	@echo "make brotli_engine-place      engine from synthesis through placement, with its picture"
	@echo "make brotli_engine-check      floorplan and scan check of the placed engine"
	@echo "make brotli_engine-clock      engine clock tree and timing repair"
	@echo "make brotli_engine-route      engine global and detailed routing"
	@echo "make brotli_engine-views      engine abstract and timing views for the top"
	@echo "make brotli_engine-equiv      equivalence of the routed engine with its RTL"
	@echo "make brotli_encoder-place     top level through placement, with its picture"
	@echo "make brotli_encoder-check     floorplan and scan check of the placed top"
	@echo "make brotli_encoder-eco       timing ECO on the routed top"
	@echo "make brotli_encoder-equiv     equivalence of the top after the ECO with its RTL"
	@echo "make scan-shift               scan shift through the chains of both placed netlists"
	@echo "make brotli_encoder-views     top abstract and timing views for the chip"
	@echo "make handoff                  both levels' GDS, LEF, Liberty, netlist, SPEF, SDC and drop maps, with a manifest"
	@echo "make length-codes             length code unit test over every 16-bit value"
	@echo "make clock-gates              gate bench: every clock gate closed while idle, open with GATE_OPEN"
	@echo "make sustained-power         both levels' sustained power, and each virus window above it"
	@echo "make signoff                  every level's whole sign-off run and the project's own checks"
	@echo "make pictures                 copy both placement pictures into doc/images"
	@echo "THREADS=$(THREADS) BUILD=$(BUILD)"

include tools/tools.mk
include flow/brotli_engine/rules.mk
include flow/brotli_engine/gds.mk
include flow/brotli_encoder/rules.mk
include flow/brotli_encoder/gds.mk
include checks/timing.mk
include checks/ir.mk
include checks/power.mk

# Scan shift through the chains of the routed netlists
# Each equivalence netlist rule also writes the full netlist with its scan outputs.
.PHONY: scan-shift
scan-shift: $(brotli_engine_EQUIV_NETLIST) $(brotli_encoder_EQUIV_NETLIST)
	BUILD=$(BUILD) THREADS=4 ENGINE_NETLIST=$(ENGINE_BUILD)/5_route.v TOP_NETLIST=$(TOP_BUILD)/6_eco.v \
	  tests/scan/run.sh engine top faults

# Reference model
.PHONY: model-test
model-test:
	@echo "model: decode test"
	python3 tests/test_model.py
	@echo "model: case files against their generator"
	python3 model/make_cases.py --check

# Sign-off checks that need only the sources
SIGNOFF_FAST ?= lock,design,bench,mutants
.PHONY: signoff-fast-brotli_engine signoff-fast-brotli_encoder
signoff-fast-brotli_engine signoff-fast-brotli_encoder: signoff-fast-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FAST) --out $(BUILD)/signoff/fast_$*

# Early sign-off on the placed databases
.PHONY: signoff-early-brotli_engine signoff-early-brotli_encoder
signoff-early-brotli_engine: $(BUILD)/brotli_engine/3_place.def
	signoff run signoff/brotli_engine.toml --early $< --out $(BUILD)/signoff/early_brotli_engine
signoff-early-brotli_encoder: $(BUILD)/brotli_encoder/3_place.def
	signoff run signoff/brotli_encoder.toml --early $< --out $(BUILD)/signoff/early_brotli_encoder

# Continuous integration
.PHONY: ci
ci: model-test
	$(MAKE) length-codes four-state clock-gates
	$(MAKE) signoff-fast-brotli_engine signoff-fast-brotli_encoder
	$(MAKE) brotli_engine-place brotli_engine-check brotli_engine-route brotli_engine-equiv brotli_engine-views
	$(MAKE) brotli_encoder-place brotli_encoder-check brotli_encoder-route brotli_encoder-eco brotli_encoder-gds brotli_encoder-equiv
	$(MAKE) scan-shift
	$(MAKE) signoff-early-brotli_engine signoff-early-brotli_encoder
	@echo "ci: every step passed"

# Length code unit test
# Every 16-bit value goes through the insert, copy and block count tables.
.PHONY: length-codes
length-codes:
	@mkdir -p $(BUILD)/length_codes
	@printf '%s\n' rtl/length_code.v tests/unit/length/length_code_tb.sv > $(BUILD)/length_codes/files.f
	@echo "length codes: insert, copy and block count tables"
	@$(call simulate,$(BUILD)/length_codes/files.f,length_code_tb,$(BUILD)/length_codes/run.log)
	@tail -1 $(BUILD)/length_codes/run.log

# Four-state runs of the bench
FOUR_STATE_RUNS := registers resets
FOUR_STATE_MODELS := sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeram7_64x28.v \
	sim/models/fakeram7_64x256.v sim/models/ICGx2_ASAP7_75t_R.v
.PHONY: four-state
four-state:
	@mkdir -p $(BUILD)/four_state
	@ls rtl/*.v $(FOUR_STATE_MODELS) tb/brotli_tb_pkg.sv tb/brotli_encoder_tb.sv > $(BUILD)/four_state/files.f
	@for run in $(FOUR_STATE_RUNS); do \
	  echo "four-state: $$run"; \
	  $(call four_state,$(BUILD)/four_state/files.f,brotli_encoder_tb,+test=$$run +seed=7 +period_ns=0.714,$(BUILD)/four_state/$$run.log); \
	done
	@echo "four-state: every run passed"

# Clock gates, seen by the gate bench
# The bench counts the edges that each gated clock passes, and every gate
# must stay closed while its unit idles and pass every edge while GATE_OPEN
# is set.
.PHONY: clock-gates
clock-gates:
	@mkdir -p $(BUILD)/clock_gates
	@ls rtl/*.v $(FOUR_STATE_MODELS) tb/brotli_tb_pkg.sv tb/brotli_encoder_tb.sv tb/brotli_gate_tb.sv > $(BUILD)/clock_gates/files.f
	@echo "clock gates: closed while idle, open with GATE_OPEN"
	@$(call four_state,$(BUILD)/clock_gates/files.f,brotli_gate_tb,+test=gates +seed=11 +period_ns=0.714,$(BUILD)/clock_gates/run.log)
	@echo "clock gates: passed"

# Hand-off views
# Each level's GDS, abstract, timing views at SS, FF and TT, final netlist,
# sign-off SPEF, the SDC of each mode and corner and the virus drop maps,
# with a manifest that names the sign-off run and the commit behind each
# file. The netlists, SPEF, SDC and maps come from each level's sign-off
# output, so the sign-off runs come first: the engine's whole run, whose power
# the top's drop counts, and then at least the top's ir and timing checks.
HANDOFF := $(BUILD)/handoff
HANDOFF_ENGINE_SIGNOFF ?= $(BUILD)/signoff/brotli_engine
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/brotli_encoder
HANDOFF_IR_SCALES := 1 1.25

# Ports whose arcs pass an SRAM
# Each level's sign-off netlist is traced with the constraints of its views.
# The top counts the engine pins that the engine's own list names.
$(ENGINE_VIEWS)/brotli_engine_sram_ports.txt: $(HANDOFF_ENGINE_SIGNOFF)/layout/final.v $(ENGINE_VIEW_SDC) flow/common/sram_ports.tcl
	@echo "sram ports: $@"
	@mkdir -p $(@D)
	@LIBERTY="$(ENGINE_LAYOUT_LIBERTY)" NETLIST=$< TOP=brotli_engine SDC=$(ENGINE_VIEW_SDC) OUTPUT=$@ \
	sta -no_init -no_splash -threads 1 -exit flow/common/sram_ports.tcl > $(ENGINE_BUILD)/sram_ports.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/sram_ports.log; exit 1; }
	@grep '^sram ports:' $(ENGINE_BUILD)/sram_ports.log

$(TOP_VIEWS)/brotli_encoder_sram_ports.txt: $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(TOP_VIEW_SDC) $(ENGINE_VIEWS)/brotli_engine_sram_ports.txt flow/common/sram_ports.tcl
	@echo "sram ports: $@"
	@mkdir -p $(@D)
	@LIBERTY="$(TOP_LAYOUT_LIBERTY)" NETLIST=$< TOP=brotli_encoder SDC=$(TOP_VIEW_SDC) OUTPUT=$@ \
	BLOCK_ESTIMATES=brotli_engine=$(ENGINE_VIEWS)/brotli_engine_sram_ports.txt \
	sta -no_init -no_splash -threads 1 -exit flow/common/sram_ports.tcl > $(TOP_BUILD)/sram_ports.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/sram_ports.log; exit 1; }
	@grep '^sram ports:' $(TOP_BUILD)/sram_ports.log

# Bump list for the chip
# The feed points written beside it must equal those that sign-off read.
$(TOP_BUILD)/bumps.csv: $(TOP_VIEW_SOURCE) $(TOP_FLOW)/bump_sources.tcl signoff/brotli_encoder.bumps.toml
	@echo "bumps: $@"
	@INPUT_DB=$< OUTPUT=$(TOP_BUILD)/bumps.toml BUMP_LIST=$@ \
	$(call run_layout,$(TOP_FLOW)/bump_sources.tcl,$(TOP_BUILD)/bump_list.log) \
	  || { tail -20 $(TOP_BUILD)/bump_list.log; exit 1; }
	@cmp -s $(TOP_BUILD)/bumps.toml signoff/brotli_encoder.bumps.toml \
	  || { echo "bumps: the grid of $< differs from signoff/brotli_encoder.bumps.toml"; rm -f $@; exit 1; }

# Stand-alone SDC of each mode and corner
# The project's SDC measures its reference pins and asynchronous bounds on
# the loaded layout with the sign-off command's own procedures. Each file here
# holds those values as measured on the level's sign-off layout, one corner a
# session as sign-off times it, because each corner picks its own reference
# register. A plain session then reads the file alone, and its worst slacks,
# reference pins and constraints must equal those of sign-off's session.
HANDOFF_MODES := func mbist shift
HANDOFF_SDC_CORNERS := SS FF TT
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_JOBS ?= 3

# $(call handoff_sdc,LEVEL,CONSTRAINTS,SIGNOFF,MODE,CORNER,LIBERTY)
define handoff_sdc
$(BUILD)/$(1)/handoff/$(1)_$(4)_$(5).sdc: $(2)/$(4).sdc $(3)/layout/final.odb $(3)/parasitics/$(5).spef \
		$(3)/timing/$(4)/$(5)/sta.tsv flow/common/handoff_sdc.tcl checks/handoff_sdc.tcl $(6)
	@echo "handoff sdc: $(1) $(4) at $(5)"
	@mkdir -p $$(@D)
	@rm -f $$@
	@LIBERTY="$(6)" DATABASE=$(3)/layout/final.odb SPEF=$(3)/parasitics/$(5).spef SDC=$(2)/$(4).sdc CORNER=$(5) \
	SIGNOFF_RUN=$(3) OUTPUT=$$(@D)/new_$$(@F) FIGURES=$$(@:.sdc=.figures) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) flow/common/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
	  || { tail -20 $$(@:.sdc=.log); exit 1; }
	@LIBERTY="$(6)" NETLIST=$(3)/layout/final.v TOP=$(1) SPEF=$(3)/parasitics/$(5).spef SDC=$$(@D)/new_$$(@F) \
	FIGURES=$$(@:.sdc=.figures) SIGNOFF_FACTS=$(3)/timing/$(4)/$(5)/sta.tsv SIGNOFF_CONSTRAINTS=$(3)/timing/$(4)/$(5)/effective.sdc \
	sta -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit checks/handoff_sdc.tcl > $$(@:.sdc=.check.log) 2>&1 \
	  || { tail -20 $$(@:.sdc=.check.log); exit 1; }
	@sed -n 's/^handoff check: \(worst\|[0-9]\)/handoff sdc: $(1) $(4) at $(5), \1/p' $$(@:.sdc=.check.log)
	@mv $$(@D)/new_$$(@F) $$@
endef

HANDOFF_SDC_FILES :=
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
	$(eval $(call handoff_sdc,brotli_engine,$(ENGINE_CONSTRAINTS),$(HANDOFF_ENGINE_SIGNOFF),$(mode),$(corner),$(call flat_liberty,$(corner)))) \
	$(eval $(call handoff_sdc,brotli_encoder,$(TOP_CONSTRAINTS),$(HANDOFF_TOP_SIGNOFF),$(mode),$(corner),$(call flat_liberty,$(corner)) $(ENGINE_VIEWS)/brotli_engine_$(corner).lib)) \
	$(eval HANDOFF_SDC_FILES += $(ENGINE_BUILD)/handoff/brotli_engine_$(mode)_$(corner).sdc $(TOP_BUILD)/handoff/brotli_encoder_$(mode)_$(corner).sdc)))

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC_FILES)

# Copy one file
# $(call handoff_file,SOURCE,NAME,LEVEL,KIND,STEP) copies SOURCE to NAME in
# the hand-off folder and records where it came from.
handoff_file = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\t%s\t%s\t%s\n' "$(2)" "$(3)" "$(4)" "$(1)" "$(5)" >> $(HANDOFF)/origins.tsv

HANDOFF_INPUTS := $(ENGINE_BUILD)/final.gds brotli_engine-views $(ENGINE_VIEWS)/brotli_engine_sram_ports.txt \
	$(TOP_BUILD)/final.gds brotli_encoder-views $(TOP_VIEWS)/brotli_encoder_sram_ports.txt $(TOP_BUILD)/bumps.csv
HANDOFF_SIGNOFF_FILES := $(foreach out,$(HANDOFF_ENGINE_SIGNOFF) $(HANDOFF_TOP_SIGNOFF), \
	$(out)/report.json $(out)/layout/final.v $(out)/layout/final.odb $(out)/ir/VDD.voltage.csv $(out)/ir/VSS.voltage.csv \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(out)/parasitics/$(corner).spef \
	  $(foreach mode,$(HANDOFF_MODES),$(out)/timing/$(mode)/$(corner)/sta.tsv $(out)/timing/$(mode)/$(corner)/effective.sdc)))

.PHONY: handoff
handoff: $(HANDOFF_INPUTS) brotli_engine-equiv brotli_encoder-equiv
	@for file in $(HANDOFF_SIGNOFF_FILES); do \
	  test -f $$file || { echo "handoff: $$file is missing; run the engine's whole sign-off and at least the top's ir and timing checks first"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -j $(HANDOFF_SDC_JOBS) handoff-sdc
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/brotli_engine $(HANDOFF)/brotli_encoder
	@echo "handoff: engine"
	@$(call handoff_file,$(ENGINE_BUILD)/final.gds,brotli_engine/brotli_engine.gds,brotli_engine,gds,GDS merge of the routed engine; the SRAMs are empty cells since the kit has no layout for them)
	@$(call handoff_file,$(ENGINE_VIEWS)/brotli_engine.lef,brotli_engine/brotli_engine.lef,brotli_engine,lef,engine views at SS with the supply pins in 5.4 um pieces)
	@$(foreach corner,$(ENGINE_VIEW_CORNERS),$(call handoff_file,$(ENGINE_VIEWS)/brotli_engine_$(corner).lib,brotli_engine/brotli_engine_$(corner).lib,brotli_engine,liberty,engine views at $(corner) on the flow's extraction; the view that the top's sign-off read) && ) true
	@$(call handoff_file,$(ENGINE_VIEWS)/brotli_engine_sram_ports.txt,brotli_engine/brotli_engine_sram_ports.txt,brotli_engine,sram_ports,ports traced to the SRAM data pins)
	@$(call handoff_file,$(HANDOFF_ENGINE_SIGNOFF)/layout/final.v,brotli_engine/brotli_engine.v,brotli_engine,netlist,sign-off export of build/brotli_engine/5_route.def)
	@$(call handoff_file,$(HANDOFF_ENGINE_SIGNOFF)/parasitics/SS.spef,brotli_engine/brotli_engine.spef,brotli_engine,spef,sign-off extraction with the one set of ASAP7 rules; serves SS and FF and TT)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_file,$(ENGINE_BUILD)/handoff/brotli_engine_$(mode)_$(corner).sdc,brotli_engine/brotli_engine_$(mode)_$(corner).sdc,brotli_engine,sdc,$(mode) mode at $(corner) with its reference pins as measured on the sign-off layout; needs no other file) && )) true
	@echo "handoff: top"
	@$(call handoff_file,$(TOP_BUILD)/final.gds,brotli_encoder/brotli_encoder.gds,brotli_encoder,gds,GDS merge of the top after the ECO with the engine's GDS; the SRAMs are empty cells since the kit has no layout for them)
	@$(call handoff_file,$(TOP_VIEWS)/brotli_encoder.lef,brotli_encoder/brotli_encoder.lef,brotli_encoder,lef,top views at SS; VDD and VSS pins are the M9 straps)
	@$(foreach corner,$(TOP_VIEW_CORNERS),$(call handoff_file,$(TOP_VIEWS)/brotli_encoder_$(corner).lib,brotli_encoder/brotli_encoder_$(corner).lib,brotli_encoder,liberty,top views at $(corner) on the sign-off extraction with the engines' $(corner) views) && ) true
	@$(call handoff_file,$(TOP_VIEWS)/brotli_encoder_sram_ports.txt,brotli_encoder/brotli_encoder_sram_ports.txt,brotli_encoder,sram_ports,ports traced to the SRAM data pins and the engines' listed pins)
	@$(call handoff_file,$(TOP_BUILD)/bumps.csv,brotli_encoder/brotli_encoder_bumps.csv,brotli_encoder,bumps,bump centres of the 50 um array; equal to the feed points that sign-off read)
	@$(call handoff_file,$(HANDOFF_TOP_SIGNOFF)/layout/final.v,brotli_encoder/brotli_encoder.v,brotli_encoder,netlist,sign-off export of build/brotli_encoder/6_eco.def)
	@$(call handoff_file,$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef,brotli_encoder/brotli_encoder.spef,brotli_encoder,spef,sign-off extraction with the one set of ASAP7 rules; serves SS and FF and TT)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_file,$(TOP_BUILD)/handoff/brotli_encoder_$(mode)_$(corner).sdc,brotli_encoder/brotli_encoder_$(mode)_$(corner).sdc,brotli_encoder,sdc,$(mode) mode at $(corner) with its reference pins and asynchronous bounds as measured on the sign-off layout; needs no other file) && )) true
	@echo "handoff: drop maps"
	@python3 -c "import matplotlib" 2>/dev/null || python3 -m pip install --quiet --disable-pip-version-check matplotlib
	@python3 checks/ir_maps.py --out $(HANDOFF)/brotli_engine $(foreach scale,$(HANDOFF_IR_SCALES),--scale $(scale)) \
	  --level engine=$(HANDOFF_ENGINE_SIGNOFF):$(IR_ENGINE_LIMIT) --points $(HANDOFF)/brotli_engine/ir_engine_points.tsv
	@python3 checks/ir_maps.py --out $(HANDOFF)/brotli_encoder $(foreach scale,$(HANDOFF_IR_SCALES),--scale $(scale)) \
	  --level top=$(HANDOFF_TOP_SIGNOFF):$(IR_TOP_LIMIT) --points $(HANDOFF)/brotli_encoder/ir_top_points.tsv
	@for level in engine:brotli_engine:$(HANDOFF_ENGINE_SIGNOFF) top:brotli_encoder:$(HANDOFF_TOP_SIGNOFF); do \
	  IFS=: read label name folder <<< "$$level"; \
	  for map in $(HANDOFF)/$$name/ir_$${label}_*.png; do \
	    printf '%s\t%s\t%s\t%s\t%s\n' "$${map#$(HANDOFF)/}" $$name ir_map $$folder/ir "drop map from the sign-off voltages, scaled linearly with power" >> $(HANDOFF)/origins.tsv; \
	  done; \
	  printf '%s\t%s\t%s\t%s\t%s\n' "$$name/ir_$${label}_points.tsv" $$name ir_points $$folder/ir "worst points and the drop where each engine copy is fed if the level holds any, at 1 and 1.25 times the virus power" >> $(HANDOFF)/origins.tsv; \
	done
	@python3 flow/common/handoff_manifest.py --handoff $(HANDOFF) \
	  --signoff brotli_engine=$(HANDOFF_ENGINE_SIGNOFF) --signoff brotli_encoder=$(HANDOFF_TOP_SIGNOFF) \
	  --database brotli_engine=$(ENGINE_BUILD)/5_route.def --database brotli_encoder=$(TOP_BUILD)/6_eco.def \
	  --sram-ports brotli_engine=$(ENGINE_VIEWS)/brotli_engine_sram_ports.txt \
	  --sram-ports brotli_encoder=$(TOP_VIEWS)/brotli_encoder_sram_ports.txt \
	  --block-gds brotli_engine=$(ENGINE_BUILD)/final.gds
	@echo "handoff: views in $(HANDOFF), listed in $(HANDOFF)/manifest.tsv"

# Whole sign-off, outside CI
# Each level's sign-off run, then the project's own checks on their
# outputs and the hand-off views built from them.  SIGNOFF_RECORD=--record
# writes the runs' figures into runs/signoff.csv.
SIGNOFF_RECORD ?=
.PHONY: signoff
signoff: $(ENGINE_BUILD)/final.gds brotli_engine-views brotli_engine-equiv $(TOP_BUILD)/final.gds brotli_encoder-equiv scan-shift four-state clock-gates
	signoff run signoff/brotli_engine.toml --out $(BUILD)/signoff/brotli_engine $(SIGNOFF_RECORD)
	signoff run signoff/brotli_encoder.toml --out $(BUILD)/signoff/brotli_encoder $(SIGNOFF_RECORD)
	$(MAKE) sustained-power
	$(MAKE) -j2 flat-timing
	$(MAKE) flat-clocks slvt-share clock-ir
	$(MAKE) handoff
	$(MAKE) -j2 liberty-flat

