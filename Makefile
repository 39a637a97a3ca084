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
	@echo "make handoff                  the engine's GDS, LEF, Liberty, netlist, SPEF and SDC"
	@echo "make length-codes             length code unit test over every 16-bit value"
	@echo "make clock-gates              gate bench: every clock gate closed while idle, open with GATE_OPEN"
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
# The engine's GDS, views, netlist and parasitics, and the top's GDS and
# netlist with the constraints of both levels.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: $(BUILD)/brotli_engine/final.gds brotli_engine-views brotli_engine-equiv $(BUILD)/brotli_encoder/final.gds brotli_encoder-equiv
	@mkdir -p $(HANDOFF)/brotli_engine $(HANDOFF)/brotli_encoder
	cp $(BUILD)/brotli_engine/final.gds $(HANDOFF)/brotli_engine/brotli_engine.gds
	cp $(BUILD)/brotli_engine/views/brotli_engine.lef $(BUILD)/brotli_engine/views/brotli_engine_*.lib $(HANDOFF)/brotli_engine/
	cp $(BUILD)/brotli_engine/5_route.v $(HANDOFF)/brotli_engine/brotli_engine.v
	cp $(BUILD)/brotli_engine/5_route.spef $(HANDOFF)/brotli_engine/brotli_engine.spef
	cp constraints/brotli_engine/*.sdc $(HANDOFF)/brotli_engine/
	cp $(BUILD)/brotli_encoder/final.gds $(HANDOFF)/brotli_encoder/brotli_encoder.gds
	cp $(BUILD)/brotli_encoder/6_eco.v $(HANDOFF)/brotli_encoder/brotli_encoder.v
	cp constraints/brotli_encoder/*.sdc $(HANDOFF)/brotli_encoder/
	@echo "handoff: views in $(HANDOFF)"

# Whole sign-off, outside CI
# Each level's sign-off run, then the project's own checks on their
# outputs.  SIGNOFF_RECORD=--record writes the runs' figures into
# runs/signoff.csv.
SIGNOFF_RECORD ?=
.PHONY: signoff
signoff: handoff scan-shift four-state clock-gates
	signoff run signoff/brotli_engine.toml --out $(BUILD)/signoff/brotli_engine $(SIGNOFF_RECORD)
	signoff run signoff/brotli_encoder.toml --out $(BUILD)/signoff/brotli_encoder $(SIGNOFF_RECORD)
	$(MAKE) -j2 flat-timing
	$(MAKE) flat-clocks slvt-share clock-ir

