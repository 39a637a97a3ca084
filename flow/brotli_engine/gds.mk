# Engine GDS

KLAYOUT_PYTHON ?= python3
LAYER_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
cell_gds = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_220121a.gds

# The kit ships no layout for the SRAMs, so they stay empty cells that
# sign-off reads as black boxes from their LEF.
ENGINE_GDS_EMPTY := fakeram*
ENGINE_GDS_INPUTS := $(ENGINE_BUILD)/5_route.def flow/common/gds_merge.py

# Merge the routed engine with the cell layouts
$(ENGINE_BUILD)/final.gds: $(ENGINE_GDS_INPUTS)
	@echo "gds: $@"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/common/gds_merge.py --def $< --top $(ENGINE) --out $@ \
	  --technology $(LAYER_TECHNOLOGY) \
	  $(foreach lef,$(TECH_LEF) $(ENGINE_CELL_LEFS) $(call macro_lef,$(SRAM_MACROS)),--lef $(lef)) \
	  $(foreach vt,$(ENGINE_VT),--gds $(call cell_gds,$(vt))) \
	  $(foreach pattern,$(ENGINE_GDS_EMPTY),--allow-empty '$(pattern)') \
	  > $(ENGINE_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/gds.log; exit 1; }; \
	grep '^gds:' $(ENGINE_BUILD)/gds.log; \
	echo "gds: done in $$(( $$(date +%s) - start )) s"

brotli_engine-gds: $(ENGINE_BUILD)/final.gds
.PHONY: brotli_engine-gds
