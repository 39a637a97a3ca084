# Flat timing, flat clock and SLVT checks

FLAT_TOP_OUT ?= $(BUILD)/signoff/brotli_encoder
FLAT_ENGINE_OUT ?= $(BUILD)/signoff/brotli_engine
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_OUT)/layout/final.v
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 2
FLAT_NO_TOP_SPEF ?= 0
CHECKS_BUILD ?= $(BUILD)/checks

# Liberty of one corner, with the patched sequential files
# The copies drop the when condition on the clock gates' first falling
# CLK to GCLK arc. With it, the timer passes no rising edge through a gate
# whose enable is held at 1, and the registers behind it go untimed.
CHECKS_LIBERTY := $(CHECKS_BUILD)/liberty
flat_liberty = $(filter-out %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_RVT_$(1)_nldm_220123.lib %_SEQ_SLVT_$(1)_nldm_220123.lib, \
	$(foreach vt,LVT RVT SLVT,$(call cell_liberty,$(1),$(vt)))) \
	$(foreach vt,LVT RVT SLVT,$(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(call macro_liberty,$(SRAM_MACROS))

$(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_%.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%.lib checks/timing.mk
	@mkdir -p $(dir $@)
	awk '/timing_type : combinational_fall;/ { fall = 1; print; next } \
	     fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; dropped++; next } \
	     { fall = 0; print } \
	     END { if (dropped == 0) exit 1 }' $< > $@

# Liberty of one corner without the clock gates' enable checks
# With those checks the timer counts a gate's CLK pin as a skew sink. The
# timer crashed when the checks were switched off with set_disable_timing,
# so they are left out of a further copy of the patched files instead.
flat_sink_liberty = $(filter-out $(CHECKS_LIBERTY)/%,$(call flat_liberty,$(1))) \
	$(foreach vt,LVT RVT SLVT,$(CHECKS_LIBERTY)/sinks/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

$(CHECKS_LIBERTY)/sinks/asap7sc7p5t_SEQ_%.lib: $(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_%.lib checks/timing.mk
	@mkdir -p $(dir $@)
	awk '/^ *cell *\(/ { gate = ($$0 ~ /ICG/) } \
	     /^ *pin *\(/ { enable = gate && ($$0 ~ /\((ENA|SE)\)/) } \
	     enable && depth == 0 && /^ *timing *\( *\) *\{/ { depth = 1; block = $$0; next } \
	     depth > 0 { block = block "\n" $$0; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	       if (depth == 0) { if (block ~ /timing_type : (setup|hold)_rising;/) dropped++; else print block } next } \
	     { print } \
	     END { if (dropped == 0) exit 1 }' $< > $@

# Run one flat session
# $(call flat_session,SCRIPT,MODE,CORNER,FOLDER[,LIBERTY[,SETTINGS]]) records
# the session's exit status in FOLDER/status, so that every session reports
# before the check fails. LIBERTY replaces the corner's files, and SETTINGS
# adds environment settings.
define flat_session
	@mkdir -p $(4)
	@echo "flat: $(1) $(2) $(3), log in $(4)/sta.log"
	@rm -f $(4)/status $(4)/summary.txt
	@status=0; \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORTS=$(4) \
	FLAT_LIBERTY="$(if $(5),$(5),$(call flat_liberty,$(3)))" $(6) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(3).spef FLAT_ENGINE_SPEF=$(FLAT_ENGINE_OUT)/parasitics/$(3).spef \
	FLAT_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) FLAT_SDC=$(FLAT_SDC_$(2)) \
	FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/$(1) > $(4)/sta.log 2>&1 || status=$$?; \
	echo $$status > $(4)/status; \
	grep '^flat:' $(4)/sta.log | tail -n 4
endef

FLAT_SDC_func ?= constraints/brotli_encoder/func.sdc
FLAT_SDC_mbist ?= constraints/brotli_encoder/mbist.sdc
FLAT_SDC_shift ?= constraints/brotli_encoder/shift.sdc

# Flat timing, one session a mode and corner
FLAT_TIMING_SESSIONS := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),flat-timing-$(m)-$(c)))
.PHONY: flat-timing $(FLAT_TIMING_SESSIONS)
$(FLAT_TIMING_SESSIONS): flat-timing-%: $(foreach c,$(FLAT_CORNERS),$(call flat_liberty,$(c)))
	$(call flat_session,flat_timing.tcl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECKS_BUILD)/timing/$*)

flat-timing: $(FLAT_TIMING_SESSIONS)
	@echo "flat-timing: summary"
	@failed=0; \
	for session in $(patsubst flat-timing-%,%,$(FLAT_TIMING_SESSIONS)); do \
	  folder=$(CHECKS_BUILD)/timing/$$session; \
	  if [ -s $$folder/summary.txt ]; then cat $$folder/summary.txt; else echo "$$session: no summary"; failed=1; fi; \
	  if [ "$$(cat $$folder/status 2>/dev/null)" != 0 ]; then echo "$$session: FAIL"; failed=1; fi; \
	done; \
	if [ $$failed != 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# Flat clock insertion and skew at SS in the functional mode
FLAT_INSERTION_LIMIT_PS ?= 650
FLAT_SKEW_LIMIT_PS ?= 120
.PHONY: flat-clocks flat-clocks-sinks flat-clocks-gates
flat-clocks-sinks: $(call flat_sink_liberty,SS)
	$(call flat_session,flat_clocks.tcl,func,SS,$(CHECKS_BUILD)/clocks,$(call flat_sink_liberty,SS))

flat-clocks-gates: $(call flat_liberty,SS)
	$(call flat_session,flat_clocks.tcl,func,SS,$(CHECKS_BUILD)/clocks/gates,,FLAT_CLOCK_GATES=1)

flat-clocks: flat-clocks-sinks flat-clocks-gates
	@echo "flat-clocks: summary"
	@cat $(CHECKS_BUILD)/clocks/summary.txt 2>/dev/null || echo "flat-clocks: no summary"
	@cat $(CHECKS_BUILD)/clocks/gates/summary.txt 2>/dev/null || echo "flat-clocks: no summary with clock gates"
	@failed=0; \
	for folder in $(CHECKS_BUILD)/clocks $(CHECKS_BUILD)/clocks/gates; do \
	  if [ "$$(cat $$folder/status 2>/dev/null)" != 0 ]; then echo "$$folder: FAIL"; failed=1; fi; \
	done; \
	if [ $$failed != 0 ]; then echo "flat-clocks: FAIL"; exit 1; fi; \
	echo "flat-clocks: PASS"

# SLVT share of each level and of both together
SLVT_LIMIT_PCT ?= 35
.PHONY: slvt-share
slvt-share:
	python3 checks/slvt_share.py --top $(FLAT_TOP_NETLIST) --engine $(FLAT_ENGINE_NETLIST) \
	  --limit $(SLVT_LIMIT_PCT) --report $(CHECKS_BUILD)/slvt_share.txt

# Top timing view against flat timing
# For each corner, the flat session times both netlists, and a second session
# times the top's view in a wrapper, both with the functional SDC and the port
# budgets counted from the clock edge at the ports. Each port's worst setup
# and hold slack from the view may lie at most LIBERTY_OPTIMISM_PS above the
# flat one and LIBERTY_PESSIMISM_PS below it, since an optimistic view hides
# a miss at the chip and a pessimistic one only costs margin. Both sessions
# read the sign-off extraction of SS, whose one set of ASAP7 rules serves
# every corner, as the views do.
LIBERTY_VIEWS ?= $(TOP_VIEWS)
LIBERTY_CORNERS ?= SS FF TT
LIBERTY_OPTIMISM_PS ?= 5
LIBERTY_PESSIMISM_PS ?= 10
LIBERTY_SPEF_CORNER ?= SS

# Ports left out of the comparison
# The SDC bounds these asynchronous inputs by set_max_delay with
# -ignore_clock_latency, which no timing view can carry: the view's setup arc
# holds the engines' and the top's clock insertion, so its slack comes out
# higher by that insertion. The chip constrains them as asynchronous inputs.
LIBERTY_UNCOMPARED ?= rst_n axil_rst_n mbist_en
LIBERTY_SESSIONS := $(foreach c,$(LIBERTY_CORNERS),liberty-flat-$(c))

# $(call liberty_session,CORNER,SIDE,THREADS) runs one side of the check.
liberty_session = FLAT_MODE=func FLAT_CORNER=$(1) FLAT_REPORTS=$(CHECKS_BUILD)/liberty/$(1) FLAT_SDC=$(FLAT_SDC_func) \
	FLAT_LIBERTY="$(call flat_liberty,$(1))" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(LIBERTY_SPEF_CORNER).spef \
	FLAT_ENGINE_SPEF=$(FLAT_ENGINE_OUT)/parasitics/$(LIBERTY_SPEF_CORNER).spef \
	LIBERTY_VIEW=$(LIBERTY_VIEWS)/brotli_encoder_$(1).lib LIBERTY_OPTIMISM_PS=$(LIBERTY_OPTIMISM_PS) \
	LIBERTY_PESSIMISM_PS=$(LIBERTY_PESSIMISM_PS) LIBERTY_UNCOMPARED="$(LIBERTY_UNCOMPARED)" LIBERTY_SIDE=$(2) \
	sta -no_init -no_splash -threads $(3) -exit checks/liberty_flat.tcl > $(CHECKS_BUILD)/liberty/$(1)/$(2).log 2>&1

.PHONY: liberty-flat $(LIBERTY_SESSIONS)
$(LIBERTY_SESSIONS): liberty-flat-%: $(LIBERTY_VIEWS)/brotli_encoder_%.lib $(foreach c,$(LIBERTY_CORNERS),$(call flat_liberty,$(c)))
	@mkdir -p $(CHECKS_BUILD)/liberty/$*
	@rm -f $(CHECKS_BUILD)/liberty/$*/status $(CHECKS_BUILD)/liberty/$*/flat_ports.tsv
	@echo "liberty: $* flat session, log in $(CHECKS_BUILD)/liberty/$*/flat.log"
	@status=0; \
	$(call liberty_session,$*,flat,$(FLAT_THREADS)) || status=$$?; \
	grep '^\(flat\|liberty\):' $(CHECKS_BUILD)/liberty/$*/flat.log | tail -n 3; \
	if [ $$status = 0 ]; then \
	  echo "liberty: $* view session, log in $(CHECKS_BUILD)/liberty/$*/view.log"; \
	  $(call liberty_session,$*,view,1) || status=$$?; \
	  grep '^liberty:' $(CHECKS_BUILD)/liberty/$*/view.log; \
	fi; \
	echo $$status > $(CHECKS_BUILD)/liberty/$*/status; \
	exit $$status

liberty-flat: $(LIBERTY_SESSIONS)
	@failed=0; \
	for corner in $(LIBERTY_CORNERS); do \
	  if [ "$$(cat $(CHECKS_BUILD)/liberty/$$corner/status 2>/dev/null)" != 0 ]; then echo "liberty-flat: $$corner FAIL"; failed=1; fi; \
	done; \
	if [ $$failed != 0 ]; then echo "liberty-flat: FAIL"; exit 1; fi; \
	echo "liberty-flat: PASS"
