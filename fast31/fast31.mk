# Release 3.1: release 3.0's copy with the repair patches (fast31/*.patch: RTL, bench), laid out again from
# synthesis at 7.142 ns with release 3.0's flow settings, outline, pin plan, macro places and spare plan

FAST31 := fast31
FAST31_BUILD := $(BUILD)/$(FAST31)
FAST31_SRC := $(FAST31_BUILD)/src
FAST31_PATCHES := $(sort $(wildcard fast31/*.patch))
FAST31_PNR := $(FAST31_BUILD)/pnr
FAST31_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST31_BUILD) RTL_LIST=$(FAST31_SRC)/files.f FLOW_LEVEL=$(FAST) \
  SDC_FUNC=$(FAST_SDC) SDC_MORE=constraints/func.sdc \
  LEVEL_FLOORPLAN_INPUTS="$(COMPACT_INPUTS) flow/level_compact.tcl flow/level_lp.tcl" \
  LEVEL_TREE_INPUTS="flow/level_compact.tcl flow/level_lp.tcl flow/macro_skew.tcl flow/macro_skew_lib.tcl flow/macro_skew_eco.tcl"

.PHONY: fast31-sources fast31-bench

fast31-sources: $(FAST31_SRC)/sources.sha

# Release 3.0's copy with these patches on top, made again whenever either changes in content
$(FAST31_SRC)/sources.sha: $(FAST_SRC)/sources.sha FORCE
	@mkdir -p $(FAST31_BUILD)
	@cat $(FAST_SRC)/sources.sha $(FAST31_PATCHES) fast31/design.json | sha256sum > $(FAST31_BUILD)/sources.sha.new
	@if ! cmp -s $(FAST31_BUILD)/sources.sha.new $@; then \
	  rm -rf $(FAST31_SRC) && mkdir -p $(FAST31_SRC) && cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model $(FAST_SRC)/tests $(FAST31_SRC)/ \
	  && for patch in $(FAST31_PATCHES); do \
	    patch -p1 -s -d $(FAST31_SRC) --no-backup-if-mismatch < $$patch \
	      || { echo "fast31-sources: $$patch does not apply"; exit 1; }; done \
	  && python3 -c 'import json; print("\n".join(json.load(open("fast31/design.json"))["files"]))' \
	    | sed 's|^build/$(FAST31)/src/|$(FAST31_SRC)/|' > $(FAST31_SRC)/files.f \
	  && mv $(FAST31_BUILD)/sources.sha.new $@; \
	else rm -f $(FAST31_BUILD)/sources.sha.new; fi

# One bench run of the 3.1 copy at 7.142 ns: TEST names the run (default: every run of fast31/design.json)
FAST31_PERIOD := $(shell python3 -c 'import json; print(json.load(open("fast31/design.json"))["clocks"][0]["period_ns"])')
FAST31_TESTS := $(shell python3 -c 'import json; print(" ".join(p.split("=")[1].split()[0] for p in json.load(open("fast31/design.json"))["bench"]["plusargs"]))')
TEST ?= $(FAST31_TESTS)
fast31-bench: fast31-sources
	@mkdir -p $(FAST31_BUILD)/bench && $(call lp_bench_list,$(FAST31_SRC),$(FAST31_BUILD)/bench/bench.f)
	@status=0; for test in $(TEST); do \
	  $(call simulate,$(FAST31_BUILD)/bench/bench.f,rivulet_das_tb,$(FAST31_BUILD)/bench/$$test.log,+test=$$test +period_ns=$(FAST31_PERIOD)); \
	  rc=$$?; printf "%-16s exit %d: %s\n" $$test $$rc "$$(grep "^BENCH" $(FAST31_BUILD)/bench/$$test.log | tail -n 1)"; \
	  [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $(FAST31_BUILD)/bench/$$test.log && ! grep -q 'BENCH FAIL' $(FAST31_BUILD)/bench/$$test.log || status=1; done; exit $$status

# Synthesis and layout with release 3.0's level settings (flow/level_fast.tcl) and constraints
.PHONY: fast31-synth fast31-place fast31-cts fast31-route fast31-gds fast31-clock-tree
fast31-synth: fast31-sources
	$(FAST31_MAKE) synth

fast31-place: fast31-synth
	$(FAST31_MAKE) detail_place check_floorplan

fast31-cts: fast31-synth
	$(FAST31_MAKE) cts

fast31-route: fast31-synth
	$(FAST31_MAKE) route

fast31-gds: fast31-synth
	$(FAST31_MAKE) gds

fast31-clock-tree: fast31-synth
	$(FAST31_MAKE) cts_report

# Own checks and views on the routed layout
.PHONY: fast31-pins fast31-spares fast31-macros fast31-checks fast31-views fast31-clock-gates \
  fast31-abstract-pins-test fast31-floorplan-test fast31-clock-report-test fast31-images fast31-signoff

fast31-pins: $(FAST31_PNR)/final.def
	python3 scripts/check_pin_plan.py flow/compact_pins.csv $(FAST31_PNR)/final.def

fast31-spares: $(FAST31_PNR)/final.def
	python3 scripts/check_spares.py $(FAST31_PNR)/final.def $(FAST31_PNR)/scan_chains.rpt

# Macro places and orientations as release 2.0's, recorded at 2.0's start of placement
fast31-macros: $(COMPACT_PNR)/pdn.odb fast31-gds
	$(FAST31_MAKE) check_floorplan CHECK_START=$(abspath $(COMPACT_PNR)/pdn.odb) CHECK_ROUTED=$(FAST31_PNR)/final.odb \
	  CHECK_MACROS=$(FAST31_PNR)/check_macros_2.0.txt

fast31-checks: fast31-gds
	@$(call layout_checks,$(FAST31_MAKE),$(FAST31_PNR),$(FAST31_SRC)/tests/reset,fast31,\
	  $(call step,fast31-macros,$(SUBMAKE) --no-print-directory fast31-macros);)

fast31-clock-gates: fast31-gds
	$(FAST31_MAKE) clock_gates CLOCK_GATE_OLD_NAMES="$(LP_OLD_GATES)"
	python3 scripts/clock_gate_table.py $(FAST31_BUILD)/reports final > $(FAST31_BUILD)/reports/clock_gates_final.rst
	@tail -n 1 $(FAST31_BUILD)/reports/clock_gates_final.rst

fast31-views: fast31-gds
	$(call level_views,$(FAST31_MAKE),$(FAST31_BUILD))

fast31-abstract-pins-test: fast31-gds
	$(call abstract_pins_test,fast31-abstract-pins-test,$(FAST31_MAKE),$(FAST31_BUILD),$(FAST31_BUILD)/abstract_pins_test)

fast31-floorplan-test: fast31-gds
	$(FAST31_MAKE) floorplan-routed-test

fast31-clock-report-test: fast31-gds
	$(FAST31_MAKE) clock-report-test

fast31-images: fast31-gds
	$(FAST31_MAKE) images

include fast31/reset_race.mk
include fast31/repair_tests.mk
include fast31/equivalence.mk

# Sign-off of release 3.1 against the speed grade's limits, with its own checks, views, the repair checks and
# their planted-fault runs, and the equivalence proof of its netlist
fast31-signoff: fast31-gds
	@failed=; \
	$(call step,signoff-3.1,signoff run signoff/rivulet_das-fast31.toml -j 4 $(SIGNOFF_FLAGS) --out $(FAST31_BUILD)/signoff_full); \
	$(call step,fast31-checks,$(SUBMAKE) fast31-checks); \
	$(call step,fast31-views,$(SUBMAKE) fast31-views); \
	$(call step,fast31-abstract-pins-test,$(SUBMAKE) fast31-abstract-pins-test); \
	$(call step,fast31-floorplan-test,$(SUBMAKE) fast31-floorplan-test); \
	$(call step,fast31-clock-report-test,$(SUBMAKE) fast31-clock-report-test); \
	$(call step,fast31-clock-gates,$(SUBMAKE) fast31-clock-gates); \
	$(call step,fast31-repair-tests,$(SUBMAKE) fast31-repair-tests); \
	$(call step,fast31-repair-tests-old,$(SUBMAKE) fast31-repair-tests-old); \
	$(call step,fast31-reset-race,$(SUBMAKE) fast31-reset-race); \
	$(call step,fast31-reset-race-old,$(SUBMAKE) fast31-reset-race-old); \
	$(call step,fast31-equivalence,$(SUBMAKE) fast31-equivalence); \
	$(call step,fast31-equivalence-fault,$(SUBMAKE) fast31-equivalence-fault); \
	$(steps_end)
