# IR drop across the levels

IR_TOP_OUT ?= $(BUILD)/signoff/brotli_encoder
IR_ENGINE_OUT ?= $(BUILD)/signoff/brotli_engine
IR_MAPS_OUT ?= $(BUILD)/ir_maps

# Engine feed points at the top's landings
# The engine's sign-off is fed where the top's M7 straps land on its M6
# pins, so the committed file is rewritten from the top's grid.
ENGINE_LANDINGS := signoff/brotli_engine.landings.toml
ENGINE_LANDINGS_DB ?= $(BUILD)/brotli_encoder/2_power_grid.odb
ENGINE_LANDINGS_LOG ?= $(BUILD)/brotli_encoder/engine_landings.log
.PHONY: engine-landings
engine-landings: $(ENGINE_LANDINGS_DB) flow/brotli_encoder/engine_landings.tcl
	@echo "landings: $(ENGINE_LANDINGS) from $(ENGINE_LANDINGS_DB)"
	@INPUT_DB=$< OUTPUT=$(ENGINE_LANDINGS) $(call run_layout,flow/brotli_encoder/engine_landings.tcl,$(ENGINE_LANDINGS_LOG)) \
	  || { tail -20 $(ENGINE_LANDINGS_LOG); exit 1; }
	@grep '^landings:' $(ENGINE_LANDINGS_LOG)

# Both levels' drops at every clock cell
# A miss that signoff/pending lists as clock_cell_ir is reported and passed
# over, as sign-off passes over its own listed rows. A listed row with no
# miss fails, and so does a run that cannot read its inputs (exit 2).
.PHONY: clock-ir
clock-ir:
	@echo "clock ir: engine $(IR_ENGINE_OUT), top $(IR_TOP_OUT)"
	@status=0; python3 checks/clock_ir.py --engine $(IR_ENGINE_OUT) --top $(IR_TOP_OUT) || status=$$?; \
	listed=$$(grep -c '^clock_cell_ir[[:space:]]' signoff/pending || true); \
	if [ $$status -eq 1 ] && [ $$listed -gt 0 ]; then \
	  echo "clock ir: open, listed in signoff/pending as clock_cell_ir"; \
	elif [ $$status -eq 0 ] && [ $$listed -gt 0 ]; then \
	  echo "clock ir: met, so the clock_cell_ir row must leave signoff/pending"; exit 1; \
	else \
	  exit $$status; \
	fi

# Drop maps of each rail
# The maps in doc/images are generated here and committed with this rule.
IR_ENGINE_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/brotli_engine.limits.toml)
IR_TOP_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/brotli_encoder.limits.toml)
.PHONY: ir-maps
ir-maps:
	@python3 -c "import matplotlib" 2>/dev/null || python3 -m pip install --quiet --disable-pip-version-check matplotlib
	python3 checks/ir_maps.py --out $(IR_MAPS_OUT) \
	  --level engine=$(IR_ENGINE_OUT):$(IR_ENGINE_LIMIT) --level top=$(IR_TOP_OUT):$(IR_TOP_LIMIT)
	cp $(IR_MAPS_OUT)/ir_engine_vdd.png $(IR_MAPS_OUT)/ir_engine_vss.png \
	  $(IR_MAPS_OUT)/ir_top_vdd.png $(IR_MAPS_OUT)/ir_top_vss.png doc/images/
	@echo "ir maps: copied into doc/images"
