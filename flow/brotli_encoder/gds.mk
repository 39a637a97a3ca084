# Top GDS

# The engines come from their own merged layout, and the banks stay empty
# cells that sign-off reads as black boxes from their LEF.
TOP_GDS_EMPTY := fakeram*
TOP_GDS_INPUTS := $(TOP_BUILD)/6_eco.def $(ENGINE_BUILD)/final.gds flow/common/gds_merge.py

# Merge the routed top with the cell and engine layouts
$(TOP_BUILD)/final.gds: $(TOP_GDS_INPUTS)
	@echo "gds: $@"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/common/gds_merge.py --def $< --top $(TOP) --out $@ \
	  --technology $(LAYER_TECHNOLOGY) \
	  $(foreach lef,$(TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS),--lef $(lef)) \
	  $(foreach vt,$(TOP_VT),--gds $(call cell_gds,$(vt))) --gds $(ENGINE_BUILD)/final.gds \
	  $(foreach pattern,$(TOP_GDS_EMPTY),--allow-empty '$(pattern)') \
	  > $(TOP_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }; \
	grep '^gds:' $(TOP_BUILD)/gds.log; \
	echo "gds: done in $$(( $$(date +%s) - start )) s"

brotli_encoder-gds: $(TOP_BUILD)/final.gds
.PHONY: brotli_encoder-gds
