# Low-power derivative: idle-edge trace of revision 2.1 and the checks of the 2.2 clock gates

# Bench file list of a patched copy: its RTL, the cell stand-ins, the SRAM models and its bench
# $(call lp_bench_list,copy folder,output file)
lp_bench_list = { echo -DFUNCTIONAL; cat $(1)/files.f; echo $(1)/tb/cells/sg13g2_cells.sv; \
  printf '%s\n' $(SRAM_MODELS); echo $(1)/tb/rivulet_das_tb.sv; } > $(2)

# Period of the first clock and the plusargs of the workload run, as lp/design.json gives them
LP_PERIOD := $(shell python3 -c 'import json; print(json.load(open("lp/design.json"))["clocks"][0]["period_ns"])')
LP_WORKLOAD := $(shell python3 -c 'import json; print(next(p for p in json.load(open("lp/design.json"))["bench"]["plusargs"] if "test=workload" in p))')

# Idle clock edges of every register bank of 2.1 in the workload run, whole and over the steady pulses
LP_IDLE := $(LP_BUILD)/idle_edges
LP_LIBERTY_TYP := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: lp-idle-edges
lp-idle-edges: eco2-sources
	@mkdir -p $(LP_IDLE)
	python3 tests/power_trace/register_banks.py $(ECO2_SRC)/files.f --out $(LP_IDLE) \
	  --models $(ECO2_SRC)/tb/cells/sg13g2_cells.sv $(SRAM_MODELS)
	@$(call lp_bench_list,$(ECO2_SRC),$(LP_IDLE)/bench.f) && echo $(LP_IDLE)/idle_probe.sv >> $(LP_IDLE)/bench.f
	$(call simulate,$(LP_IDLE)/bench.f,rivulet_das_tb,$(LP_IDLE)/workload.log,$(LP_WORKLOAD) +period_ns=$(LP_PERIOD)) \
	  || { tail -n 20 $(LP_IDLE)/workload.log; exit 1; }
	python3 tests/power_trace/idle_table.py $(LP_IDLE)/banks.json $(LP_IDLE)/workload.log --liberty $(LP_LIBERTY_TYP) \
	  --csv $(LP_IDLE)/idle_edges.csv --note $(LP_IDLE)/idle_edges.md

# Lockstep of the 2.1 and 2.2 RTL on every bench run: each register behind a new gate against its 2.1 twin
LP_LOCKSTEP := $(LP_BUILD)/lockstep
LP_LOCKSTEP_ENV = SIMULATE="$(SIM_COMMAND)" SIM_MODELS="$(SRAM_MODELS)" REFERENCE=$(ECO2_SRC)
.PHONY: lp-lockstep lp-lockstep-fault
lp-lockstep: lp-sources
	@$(LP_LOCKSTEP_ENV) bash tests/lp_lockstep/run.sh $(LP_SRC) $(LP_LOCKSTEP)

# The same on a copy with a planted wrong gate enable, which the lockstep must catch
LP_FAULT := $(LP_BUILD)/lockstep_fault
lp-lockstep-fault: lp-sources
	@rm -rf $(LP_FAULT) && mkdir -p $(LP_FAULT) && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_FAULT)/
	@sed 's|^$(LP_SRC)/|$(LP_FAULT)/|' $(LP_SRC)/files.f > $(LP_FAULT)/files.f
	@patch -p1 -s -d $(LP_FAULT) --no-backup-if-mismatch < tests/lp_lockstep/wrong_enable.patch
	@$(LP_LOCKSTEP_ENV) bash tests/lp_lockstep/run.sh $(LP_FAULT) $(LP_FAULT)/run mismatch

# Each invariant that a gate rests on, broken by its own planted fault, which the invariant's check must catch
LP_INVARIANT_FAULTS := read_hold token gray
.PHONY: lp-lockstep-invariant-fault
lp-lockstep-invariant-fault: lp-sources
	@for invariant in $(LP_INVARIANT_FAULTS); do \
	  work=$(LP_BUILD)/invariant_fault/$$invariant; \
	  rm -rf $$work && mkdir -p $$work && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $$work/ \
	  && sed "s|^$(LP_SRC)/|$$work/|" $(LP_SRC)/files.f > $$work/files.f \
	  && patch -p1 -s -d $$work --no-backup-if-mismatch < tests/lp_lockstep/$${invariant}_fault.patch \
	  && echo "$$invariant:" && $(LP_LOCKSTEP_ENV) bash tests/lp_lockstep/run.sh $$work $$work/run invariant:$$invariant \
	  || exit 1; done

# Expected saving of each new gate: the idle-edge probe on the 2.2 copy, its gated clocks against their roots
LP_GATES := $(LP_BUILD)/gate_savings
.PHONY: lp-gate-savings
lp-gate-savings: lp-sources lp-idle-edges
	@mkdir -p $(LP_GATES)
	python3 tests/power_trace/register_banks.py $(LP_SRC)/files.f --out $(LP_GATES) \
	  --models $(LP_SRC)/tb/cells/sg13g2_cells.sv $(SRAM_MODELS)
	@$(call lp_bench_list,$(LP_SRC),$(LP_GATES)/bench.f) && echo $(LP_GATES)/idle_probe.sv >> $(LP_GATES)/bench.f
	$(call simulate,$(LP_GATES)/bench.f,rivulet_das_tb,$(LP_GATES)/workload.log,$(LP_WORKLOAD) +period_ns=$(LP_PERIOD)) \
	  || { tail -n 20 $(LP_GATES)/workload.log; exit 1; }
	python3 tests/power_trace/gate_table.py $(LP_IDLE)/banks.json $(LP_GATES)/banks.json $(LP_GATES)/workload.log \
	  --liberty $(LP_LIBERTY_TYP) --out $(LP_GATES)/gates.md

# The locked bench alone on the 2.2 copy, every run
.PHONY: lp-bench
lp-bench: lp-sources
	@$(LP_LOCKSTEP_ENV) bash tests/lp_lockstep/run.sh $(LP_SRC) $(LP_BUILD)/bench bench

# Equivalence of the 2.2 netlist against the 2.1 RTL, gates as enables and test_mode at 0 (no answer so far)
include tools/lp_equivalence.mk
.PHONY: lp-equivalence-21
lp-equivalence-21: lp-synth eco2-synth
	$(call gate_equivalence,$(ECO2_SRC)/files.f,$(LP_NETLIST),$(ECO2_BUILD)/synth/stages,$(LP_BUILD)/synth/stages,$(LP_BUILD)/equivalence_21)

# Each changed unit of 2.2 against its 2.1 module, gates as enables and test_mode at 0, one time budget a unit.
# Ends non-zero unless every unit is proven: a unit without an answer stays open.
LP_UNITS := $(LP_BUILD)/equivalence_units
LP_UNIT_WALL ?= 300
# $(call unit_proofs,2.2 file list,work folder,units or empty for all)
define unit_proofs
	@mkdir -p $(2) && : > $(2)/verdicts.csv
	@printf '%-16s %-16s %6s\n' unit verdict seconds
	@grep -v '^#' lp/equivalence_units.txt | while read -r unit clocks resets boxes gates; do \
	  [ -z "$(3)" ] || echo " $(3) " | grep -q " $$unit " || continue; \
	  bash tools/unit_equivalence.sh $$unit $$clocks $$resets $$boxes $(ECO2_SRC)/files.f $(1) $(2)/$$unit \
	    $(LP_UNIT_WALL); \
	  cat $(2)/$$unit/verdict.csv >> $(2)/verdicts.csv; done
endef

.PHONY: lp-equivalence-units lp-equivalence-units-fault
lp-equivalence-units: lp-sources eco2-sources
	$(call unit_proofs,$(LP_SRC)/files.f,$(LP_UNITS))
	@open=$$(grep -vc ',proven,' $(LP_UNITS)/verdicts.csv); \
	  if [ $$open -ne 0 ]; then echo "unit proofs: $$open of $$(wc -l < $(LP_UNITS)/verdicts.csv) units not proven"; exit 1; fi; \
	  echo "unit proofs: every unit proven"

# The band selector on the copy with the planted wrong enable, which must come out not equivalent
LP_UNITS_FAULT := $(LP_BUILD)/equivalence_units_fault
lp-equivalence-units-fault: lp-sources eco2-sources
	@rm -rf $(LP_UNITS_FAULT) && mkdir -p $(LP_UNITS_FAULT) && cp -r $(LP_SRC)/rtl $(LP_UNITS_FAULT)/
	@sed 's|^$(LP_SRC)/|$(LP_UNITS_FAULT)/|' $(LP_SRC)/files.f > $(LP_UNITS_FAULT)/files.f
	@patch -p1 -s -d $(LP_UNITS_FAULT) --no-backup-if-mismatch < tests/lp_lockstep/wrong_enable.patch
	$(call unit_proofs,$(LP_UNITS_FAULT)/files.f,$(LP_UNITS_FAULT)/run,band_select)
	@if grep -q '^band_select,not-equivalent,' $(LP_UNITS_FAULT)/run/verdicts.csv; then \
	  echo "unit proofs: the planted wrong enable is caught"; \
	else echo "unit proofs: FAIL, the planted wrong enable is not caught"; exit 1; fi
