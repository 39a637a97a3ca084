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
# Liberty that the project builds (the engine's views) counts by content, as
# the sources do; the kit's Liberty counts by name.
# It writes netlist.v, stages/ (for the equivalence check), cells.rpt (count,
# area and threshold-voltage shares) and synth.log into NAME_SYNTH_OUT
# and defines the target NAME-synth.
define synthesis_rule
$(1)_SYNTH_OUT ?= $$(BUILD)/$(1)/synth

$(1)_SYNTH_INPUTS = $$(sort $$($(1)_RTL) $$(foreach d,$$($(1)_RTL_FOLDERS),$$(wildcard $$(d)/*.v))) $$($(1)_SDC) $$(TOOLS_DIR)/synth.tcl \
	$$(filter-out $$(PLATFORM_DIR)/%,$$($(1)_LIBERTY))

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

# Equivalence rule
# $(call equivalence_rule,NAME) proves NAME_EQUIV_NETLIST equal to the RTL
# that the synthesis rule of NAME reads, with the synthesis stages as hints.
# It also expects:
#   NAME_EQUIV_NETLIST  netlist to prove, in the folder in/ below NAME_EQUIV_OUT
#   NAME_EQUIV_OUT      work folder, default $(BUILD)/NAME/equiv
#   NAME_CLOCKS         clock inputs
#   NAME_CONSTANTS      inputs held in the check, such as scan_en=0
#   NAME_REMOVE_PORTS   outputs that the netlist copy lacks, such as scan_out
#   NAME_BLACKBOXES     optional modules compared at their pins
# The reference takes the top module's default parameters, so the rule stops
# where NAME_PARAMETERS asks for others. The checker refuses paths through a
# symbolic link and inputs in its own folder, so it runs in the real work
# folder with its inputs in in/. With several clocks the control rule is off,
# and glitches and clock crossings are then left unchecked. Only exit 0 passes.
define equivalence_rule
$(1)_EQUIV_OUT ?= $$(BUILD)/$(1)/equiv
$(1)_EQUIV_SOURCES = $$(sort $$($(1)_RTL) $$(foreach d,$$($(1)_RTL_FOLDERS),$$(wildcard $$(d)/*.v)))

$(1)-equiv: $$($(1)_EQUIV_NETLIST) $$($(1)_SYNTH_OUT)/netlist.v
	@echo "equivalence: $(1)"
	@for parameter in $$($(1)_PARAMETERS); do \
	  grep -Eq "parameter +$$$${parameter%%=*} *= *$$$${parameter#*=}\b" $$($(1)_RTL) \
	    || { echo "equivalence: $$$$parameter is not the default of $$($(1)_TOP)"; exit 1; }; \
	done
	@start=$$$$(date +%s); \
	work=$$$$(realpath $$($(1)_EQUIV_OUT)); \
	rm -rf $$$$work/in/stages $$$$work/in/reference.v* $$$$work/report.json $$$$work/eqcheck.log; \
	cp -r $$($(1)_SYNTH_OUT)/stages $$$$work/in/stages; \
	echo "equivalence: writing the reference"; \
	$$(SYNTHESIS_TOOL) ref --top $$($(1)_TOP) $$(foreach f,$$($(1)_LIBERTY),--lib $$(f)) \
	  $$(foreach p,$$($(1)_REMOVE_PORTS),--remove-port $$(p)) $$(foreach m,$$($(1)_BLACKBOXES),--blackbox $$(m)) \
	  --findings $$$$work/in/findings.txt --threads $$(THREADS) -o $$$$work/in/reference.v $$($(1)_EQUIV_SOURCES) \
	  > $$$$work/reference.log 2>&1 || { tail -20 $$$$work/reference.log; exit 1; }; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $$$$work/in/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
	libraries=$$$$(for f in $$($(1)_LIBERTY); do printf "'%s', " "$$$$(realpath $$$$f)"; done); \
	clocks=$$$$(printf "'%s', " $$($(1)_CLOCKS)); \
	constants=$$$$(printf '%s\n' $$($(1)_CONSTANTS) | sed 's/=/: /' | paste -sd, - | sed 's/,/, /g'); \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/$$(notdir $$($(1)_EQUIV_NETLIST))', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$$($(1)_TOP)'"; \
	  echo "liberty_files: [$$$${libraries%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$$$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$$${clocks%, }]"; \
	  echo "constants: {$$$$constants}"; \
	  $$(if $$(word 2,$$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $$(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$$$work/job.yaml; \
	echo "equivalence: proving $$(notdir $$($(1)_EQUIV_NETLIST)) in $$$$work"; \
	status=0; (cd $$$$work && $$(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1) || status=$$$$?; \
	grep -m1 'Verdict' $$$$work/run.log || tail -5 $$$$work/run.log; \
	echo "equivalence: $(1) exit $$$$status in $$$$(( $$$$(date +%s) - start )) s"; \
	exit $$$$status

.PHONY: $(1)-equiv
endef

# Four-state simulation
# $(call four_state,FILELIST,TOP,PLUSARGS,LOG) runs the bench in four states,
# so an output that stays unknown after reset fails the bench's own check.
four_state = $(SIMULATOR_TOOL) sim -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1 \
	&& tail -1 $(4) | grep -qx 'BENCH PASS' || { tail -5 $(4); exit 1; }

# Simulation
# $(call simulate,FILELIST,TOP,LOG) runs a self-checking test, which fails
# on its own $error.
simulate = $(SIMULATOR_TOOL) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1 \
	|| { tail -5 $(3); exit 1; }
