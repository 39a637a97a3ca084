# Tool commands and generic rules

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR_TOOL ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

# Cells that synthesis never uses
# DFFHQx4 and the low-active and set/reset flops have no scan twin, and the
# scan flops themselves are swapped in after the floorplan.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Layout step
# $(call run_layout,SCRIPT,LOG) runs one OpenROAD Tcl script in the router.
# The script reads its settings from the environment of the recipe.
run_layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# Synthesis rule
# $(call synthesis_rule,NAME) expects these variables:
#   NAME_TOP         top module
#   NAME_RTL         Verilog files read first
#   NAME_RTL_FOLDERS optional folders that give the modules NAME_RTL lacks,
#                    one module a file named after it
#   NAME_SDC         constraints of the functional mode
#   NAME_LIBERTY     standard cells first, macros last
#   NAME_PARAMETERS  optional, such as LANES=6
#   NAME_RESETS      optional reset inputs, such as rst_n
#   NAME_SYNTH_OUT   output folder, default $(BUILD)/NAME/synth
# It writes netlist.v, stages/ (for the equivalence check), cells.rpt (count,
# area and threshold-voltage shares) and synth.log into NAME_SYNTH_OUT
# and defines the target NAME-synth.
define synthesis_rule
$(1)_SYNTH_OUT ?= $$(BUILD)/$(1)/synth

$(1)_SYNTH_INPUTS = $$(sort $$($(1)_RTL) $$(foreach d,$$($(1)_RTL_FOLDERS),$$(wildcard $$(d)/*.v))) $$($(1)_SDC) $$(TOOLS_DIR)/synth.tcl

$$($(1)_SYNTH_OUT)/inputs.md5: $$($(1)_SYNTH_INPUTS) FORCE
	$$(call update_stamp,$$@,$$($(1)_SYNTH_INPUTS),$$($(1)_TOP) $$($(1)_PARAMETERS) $$($(1)_LIBERTY) $$(SYNTH_DONT_USE))

$$($(1)_SYNTH_OUT)/netlist.v: $$($(1)_SYNTH_OUT)/inputs.md5
	@echo "synthesis: $(1) into $$(@D)"
	@rm -rf $$(@D)/stages
	@start=$$$$(date +%s); \
	SYNTH_TOP="$$($(1)_TOP)" SYNTH_RTL="$$($(1)_RTL)" SYNTH_RTL_FOLDERS="$$($(1)_RTL_FOLDERS)" SYNTH_SDC="$$($(1)_SDC)" \
	SYNTH_LIBERTY="$$($(1)_LIBERTY)" SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" SYNTH_RESETS="$$($(1)_RESETS)" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_OUT="$$(@D)" SYNTH_THREADS="$$(THREADS)" \
	$$(SYNTHESIS_TOOL) --run-record $$(@D)/run.json $$(TOOLS_DIR)/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -40 $$(@D)/synth.log; exit 1; }; \
	echo "synthesis: $(1) done in $$$$(( $$$$(date +%s) - start )) s"
	@awk -f $$(TOOLS_DIR)/cell_counts.awk $$(@D)/synth.log | tee $$(@D)/cells.rpt

$(1)-synth: $$($(1)_SYNTH_OUT)/netlist.v
.PHONY: $(1)-synth
endef
