# Release 3.2: release 3.1's copy with the output port's reset patch (fast32/*.patch: RTL, bench), laid out
# again from synthesis at 7.142 ns with release 3.0's flow settings, outline, pin plan, macro places and spare plan

FAST32 := fast32
FAST32_BUILD := $(BUILD)/$(FAST32)
FAST32_SRC := $(FAST32_BUILD)/src
FAST32_PATCHES := $(sort $(wildcard fast32/*.patch))
FAST32_PNR := $(FAST32_BUILD)/pnr
FAST32_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST32_BUILD) RTL_LIST=$(FAST32_SRC)/files.f FLOW_LEVEL=fast32 \
  SDC_FUNC=$(FAST_SDC) SDC_MORE=constraints/func.sdc \
  LEVEL_FLOORPLAN_INPUTS="$(COMPACT_INPUTS) flow/level_compact.tcl flow/level_lp.tcl" \
  LEVEL_TREE_INPUTS="flow/level_compact.tcl flow/level_lp.tcl flow/macro_skew.tcl flow/macro_skew_lib.tcl flow/macro_skew_eco.tcl"

.PHONY: fast32-sources fast32-bench

fast32-sources: $(FAST32_SRC)/sources.sha

# Release 3.1's copy with these patches on top, made again whenever either changes in content
$(FAST32_SRC)/sources.sha: $(FAST31_SRC)/sources.sha FORCE
	@mkdir -p $(FAST32_BUILD)
	@cat $(FAST31_SRC)/sources.sha $(FAST32_PATCHES) fast32/design.json | sha256sum > $(FAST32_BUILD)/sources.sha.new
	@if ! cmp -s $(FAST32_BUILD)/sources.sha.new $@; then \
	  rm -rf $(FAST32_SRC) && mkdir -p $(FAST32_SRC) && cp -r $(FAST31_SRC)/rtl $(FAST31_SRC)/tb $(FAST31_SRC)/model $(FAST31_SRC)/tests $(FAST32_SRC)/ \
	  && for patch in $(FAST32_PATCHES); do \
	    patch -p1 -s -d $(FAST32_SRC) --no-backup-if-mismatch < $$patch \
	      || { echo "fast32-sources: $$patch does not apply"; exit 1; }; done \
	  && python3 -c 'import json; print("\n".join(json.load(open("fast32/design.json"))["files"]))' \
	    | sed 's|^build/$(FAST32)/src/|$(FAST32_SRC)/|' > $(FAST32_SRC)/files.f \
	  && mv $(FAST32_BUILD)/sources.sha.new $@; \
	else rm -f $(FAST32_BUILD)/sources.sha.new; fi

# One bench run of the 3.2 copy at 7.142 ns: TEST32 names the runs (default: every run of fast32/design.json),
# each with its second part where the design file chains one
FAST32_PERIOD := $(shell python3 -c 'import json; print(json.load(open("fast32/design.json"))["clocks"][0]["period_ns"])')
FAST32_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace("+test=", "").replace(" +repair=", ":") \
  for p in json.load(open("fast32/design.json"))["bench"]["plusargs"]))')
TEST32 ?= $(FAST32_RUNS)
fast32-bench: fast32-sources
	@mkdir -p $(FAST32_BUILD)/bench && $(call lp_bench_list,$(FAST32_SRC),$(FAST32_BUILD)/bench/bench.f)
	@status=0; for run in $(TEST32); do \
	  name=$$(echo $$run | tr ':' '.'); plusargs="+test=$${run%%:*}"; \
	  case $$run in *:*) plusargs="$$plusargs +repair=$${run#*:}";; esac; \
	  $(call simulate,$(FAST32_BUILD)/bench/bench.f,rivulet_das_tb,$(FAST32_BUILD)/bench/$$name.log,$$plusargs +period_ns=$(FAST32_PERIOD)); \
	  rc=$$?; printf "%-36s exit %d: %s\n" $$name $$rc "$$(grep "^BENCH" $(FAST32_BUILD)/bench/$$name.log | tail -n 1)"; \
	  [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $(FAST32_BUILD)/bench/$$name.log && ! grep -q 'BENCH FAIL' $(FAST32_BUILD)/bench/$$name.log || status=1; done; exit $$status

# Synthesis and layout with release 3.0's level settings (flow/level_fast.tcl) and constraints
.PHONY: fast32-synth fast32-place fast32-cts fast32-grt fast32-route fast32-gds fast32-clock-tree
fast32-synth: fast32-sources
	$(FAST32_MAKE) synth

fast32-place: fast32-synth
	$(FAST32_MAKE) detail_place check_floorplan

fast32-cts: fast32-synth
	$(FAST32_MAKE) cts

fast32-route: fast32-synth
	$(FAST32_MAKE) route

fast32-gds: fast32-synth
	$(FAST32_MAKE) gds

fast32-clock-tree: fast32-synth
	$(FAST32_MAKE) cts_report

# Own checks and views on the routed layout
.PHONY: fast32-pins fast32-spares fast32-macros fast32-checks fast32-views fast32-clock-gates fast32-abstract-pins-test fast32-floorplan-test \
  fast32-clock-report-test fast32-images fast32-signoff

fast32-pins: $(FAST32_PNR)/final.def
	python3 scripts/check_pin_plan.py flow/compact_pins.csv $(FAST32_PNR)/final.def

fast32-spares: $(FAST32_PNR)/final.def
	python3 scripts/check_spares.py $(FAST32_PNR)/final.def $(FAST32_PNR)/scan_chains.rpt

# Macro places and orientations as release 2.0's, recorded at 2.0's start of placement
fast32-macros: $(COMPACT_PNR)/pdn.odb fast32-gds
	$(FAST32_MAKE) check_floorplan CHECK_START=$(abspath $(COMPACT_PNR)/pdn.odb) CHECK_ROUTED=$(FAST32_PNR)/final.odb \
	  CHECK_MACROS=$(FAST32_PNR)/check_macros_2.0.txt

fast32-checks: fast32-gds
	@$(call layout_checks,$(FAST32_MAKE),$(FAST32_PNR),$(FAST32_SRC)/tests/reset,fast32,\
	  $(call step,fast32-macros,$(SUBMAKE) --no-print-directory fast32-macros);)

# Release 3.2 adds three gates to release 3.1's, which keep their names
fast32-clock-gates: fast32-gds
	$(FAST32_MAKE) clock_gates CLOCK_GATE_OLD_NAMES="$(LP_OLD_GATES)"
	python3 scripts/clock_gate_table.py $(FAST32_BUILD)/reports final > $(FAST32_BUILD)/reports/clock_gates_final.rst
	@tail -n 1 $(FAST32_BUILD)/reports/clock_gates_final.rst

fast32-views: fast32-gds
	$(call level_views,$(FAST32_MAKE),$(FAST32_BUILD))

fast32-abstract-pins-test: fast32-gds
	$(call abstract_pins_test,fast32-abstract-pins-test,$(FAST32_MAKE),$(FAST32_BUILD),$(FAST32_BUILD)/abstract_pins_test)

fast32-floorplan-test: fast32-gds
	$(FAST32_MAKE) floorplan-routed-test

fast32-clock-report-test: fast32-gds
	$(FAST32_MAKE) clock-report-test

fast32-images: fast32-gds
	$(FAST32_MAKE) images

include fast32/port_tests.mk
include fast32/reset_race.mk
include fast32/equivalence.mk

# Sign-off of release 3.2 against the speed grade's limits, with its own checks, views, the port and repair
# checks and their planted-fault runs, the reset race and the equivalence proof of its netlist
fast32-signoff: fast32-gds
	@failed=; \
	$(call step,signoff-3.2,signoff run signoff/rivulet_das-fast32.toml -j 4 $(SIGNOFF_FLAGS) --out $(FAST32_BUILD)/signoff_full); \
	$(call step,fast32-checks,$(SUBMAKE) fast32-checks); \
	$(call step,fast32-views,$(SUBMAKE) fast32-views); \
	$(call step,fast32-abstract-pins-test,$(SUBMAKE) fast32-abstract-pins-test); \
	$(call step,fast32-floorplan-test,$(SUBMAKE) fast32-floorplan-test); \
	$(call step,fast32-clock-report-test,$(SUBMAKE) fast32-clock-report-test); \
	$(call step,fast32-clock-gates,$(SUBMAKE) fast32-clock-gates); \
	$(call step,fast32-port-tests,$(SUBMAKE) fast32-port-tests); \
	$(call step,fast32-port-tests-old,$(SUBMAKE) fast32-port-tests-old); \
	$(call step,fast32-reset-race,$(SUBMAKE) fast32-reset-race); \
	$(call step,fast32-reset-race-old,$(SUBMAKE) fast32-reset-race-old); \
	$(call step,fast32-equivalence,$(SUBMAKE) fast32-equivalence); \
	$(call step,fast32-equivalence-fault,$(SUBMAKE) fast32-equivalence-fault); \
	$(steps_end)
