# Speed grade: clock figures of the 3.0 copy at its own clk_core period, clk_adc gaps at the monitor bound and core
# stops at the ring bound

FAST_PERIOD := $(shell python3 -c 'import json; print(json.load(open("fast/design.json"))["clocks"][0]["period_ns"])')
FAST_FIGURES_ENV = SIMULATE="$(SIM_COMMAND)" SIM_MODELS="$(SRAM_MODELS)" PERIOD=$(FAST_PERIOD) SEED=$(SIM_SEED)

.PHONY: fast-bench-figures
fast-bench-figures: fast-sources
	@$(FAST_FIGURES_ENV) bash tests/fast_bench/run.sh $(FAST_SRC) $(FAST_BUILD)/figures

