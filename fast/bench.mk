# Speed grade: clock figures of the 3.0 copy at its own clk_core period, clk_adc gaps at the monitor bound and core
# stops at the ring bound

FAST_PERIOD := $(shell python3 -c 'import json; print(json.load(open("fast/design.json"))["clocks"][0]["period_ns"])')
FAST_FIGURES_ENV = SIMULATE="$(SIM_COMMAND)" SIM_MODELS="$(SRAM_MODELS)" PERIOD=$(FAST_PERIOD) SEED=$(SIM_SEED)

.PHONY: fast-bench-figures fast-bench-figures-fault
fast-bench-figures: fast-sources
	@$(FAST_FIGURES_ENV) bash tests/fast_bench/run.sh $(FAST_SRC) $(FAST_BUILD)/figures

# Each planted fault on its own copy of the 3.0 sources, which its part must fail on for its own reason
FAST_FIGURE_FAULTS := monitor_window long_drain
fast-bench-figures-fault: fast-sources
	@for fault in $(FAST_FIGURE_FAULTS); do \
	  work=$(FAST_BUILD)/figures_fault/$$fault; \
	  rm -rf $$work && mkdir -p $$work && cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $$work/ \
	  && sed "s|^$(FAST_SRC)/|$$work/|" $(FAST_SRC)/files.f > $$work/files.f \
	  && patch -p1 -s -d $$work --no-backup-if-mismatch < tests/fast_bench/$$fault.patch \
	  && $(FAST_FIGURES_ENV) bash tests/fast_bench/run.sh $$work $$work/run $$fault || exit 1; \
	done
