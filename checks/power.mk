# Sustained power against the virus windows

POWER_ENGINE_VIRUS ?= $(BUILD)/signoff/brotli_engine
POWER_TOP_VIRUS ?= $(BUILD)/signoff/brotli_encoder
POWER_ENGINE_SUSTAINED ?= $(BUILD)/signoff/brotli_engine_sustained
POWER_TOP_SUSTAINED ?= $(BUILD)/signoff/brotli_encoder_sustained
POWER_REPORT ?= $(BUILD)/checks/virus_power.txt

# Power of both levels on the sustained run
# The top counts each engine at the power of the engine's sustained run, but
# only from a run that has read the engine's GDS, so lvs runs beside power.
.PHONY: sustained-power-runs
sustained-power-runs:
	signoff run signoff/brotli_engine_sustained.toml --only power,lvs --out $(POWER_ENGINE_SUSTAINED)
	signoff run signoff/brotli_encoder_sustained.toml -D engine_sustained=$(POWER_ENGINE_SUSTAINED) \
	  --only power --out $(POWER_TOP_SUSTAINED)

# Virus windows against the sustained run
# Reads the power of the sign-off runs, so the two whole runs come first.
.PHONY: sustained-power virus-power
sustained-power: sustained-power-runs
	$(MAKE) virus-power

virus-power:
	python3 checks/virus_power.py --report $(POWER_REPORT) \
	  --level engine=$(POWER_ENGINE_VIRUS):$(POWER_ENGINE_SUSTAINED) \
	  --level top=$(POWER_TOP_VIRUS):$(POWER_TOP_SUSTAINED) --block top=brotli_engine
