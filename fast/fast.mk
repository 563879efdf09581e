# Speed grade (release 3.0): release 2.2's copy with clk_core at 140 MHz, laid out again from synthesis in release
# 2.0's outline, pin plan, macro places and spare plan, with useful skew at the 512-word macros

FAST := fast
FAST_BUILD := $(BUILD)/$(FAST)
FAST_SRC := $(FAST_BUILD)/src
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_PNR := $(FAST_BUILD)/pnr
FAST_NETLIST := $(FAST_BUILD)/synth/$(DESIGN).v
FAST_SDC := constraints/func_fast.sdc
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL_LIST=$(FAST_SRC)/files.f FLOW_LEVEL=$(FAST) \
  SDC_FUNC=$(FAST_SDC) SDC_MORE=constraints/func.sdc \
  LEVEL_FLOORPLAN_INPUTS="$(COMPACT_INPUTS) flow/level_compact.tcl flow/level_lp.tcl" \
  LEVEL_TREE_INPUTS="flow/level_compact.tcl flow/level_lp.tcl flow/macro_skew.tcl flow/macro_skew_lib.tcl flow/macro_skew_eco.tcl"

.PHONY: fast-sources fast-synth fast-place fast-cts fast-clock-tree fast-route fast-gds fast-profile

fast-sources: $(FAST_SRC)/sources.sha

# Release 2.2's copy with these patches on top, made again whenever either changes in content
$(FAST_SRC)/sources.sha: $(LP_SRC)/sources.sha FORCE
	@mkdir -p $(FAST_BUILD)
	@cat $(LP_SRC)/sources.sha $(FAST_PATCHES) fast/design.json | sha256sum > $(FAST_BUILD)/sources.sha.new
	@if ! cmp -s $(FAST_BUILD)/sources.sha.new $@; then \
	  rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC) && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(FAST_SRC)/ \
	  && for patch in $(FAST_PATCHES); do \
	    patch -p1 -s -d $(FAST_SRC) --no-backup-if-mismatch < $$patch \
	      || { echo "fast-sources: $$patch does not apply"; exit 1; }; done \
	  && python3 -c 'import json; print("\n".join(json.load(open("fast/design.json"))["files"]))' \
	    | sed 's|^build/$(FAST)/src/|$(FAST_SRC)/|' > $(FAST_SRC)/files.f \
	  && mv $(FAST_BUILD)/sources.sha.new $@; \
	else rm -f $(FAST_BUILD)/sources.sha.new; fi

# Synthesis of the copy at 7.142 ns, with the block's script and the speed grade's func constraints
fast-synth: fast-sources
	$(FAST_MAKE) synth

fast-place: fast-synth
	$(FAST_MAKE) detail_place check_floorplan

fast-cts: fast-synth
	$(FAST_MAKE) cts

fast-route: fast-synth
	$(FAST_MAKE) route

fast-gds: fast-synth
	$(FAST_MAKE) gds

# The trees after clock tree synthesis, judged before routing
fast-clock-tree: fast-synth
	$(FAST_MAKE) cts_report

# Setup profile by endpoint class at the slow corner under the speed grade's constraints: PROFILE_BUILD names the
# routed build to time (release 2.2's by default), PROFILE_NAME the report's name under build/profile
PROFILE_BUILD ?= $(LP_BUILD)
PROFILE_NAME ?= lp_7142
fast-profile:
	@mkdir -p $(BUILD)/profile
	BUILD_DIR=$(abspath $(PROFILE_BUILD)) SDC_FUNC=$(abspath $(FAST_SDC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
	  FLOW_LEVEL=$(if $(filter $(LP_BUILD),$(PROFILE_BUILD)),$(LP),$(FAST)) PROFILE_OUT=$(abspath $(BUILD))/profile/$(PROFILE_NAME) \
	  $(call place_route,scripts/timing_profile.tcl,$(BUILD)/profile/$(PROFILE_NAME).log)
	@head -n 20 $(BUILD)/profile/$(PROFILE_NAME).rpt

# Own checks and views on the routed layout
.PHONY: fast-pins fast-spares fast-macros fast-checks fast-views fast-clock-gates fast-abstract-pins-test \
  fast-floorplan-test fast-images fast-equivalence fast-signoff fast-same-rtl fast-same-rtl-test

fast-pins: $(FAST_PNR)/final.def
	python3 scripts/check_pin_plan.py flow/compact_pins.csv $(FAST_PNR)/final.def

fast-spares: $(FAST_PNR)/final.def
	python3 scripts/check_spares.py $(FAST_PNR)/final.def $(FAST_PNR)/scan_chains.rpt

# Macro places and orientations as release 2.0's, recorded at 2.0's start of placement
fast-macros: $(COMPACT_PNR)/pdn.odb fast-gds
	$(FAST_MAKE) check_floorplan CHECK_START=$(abspath $(COMPACT_PNR)/pdn.odb) CHECK_ROUTED=$(FAST_PNR)/final.odb \
	  CHECK_MACROS=$(FAST_PNR)/check_macros_2.0.txt

fast-checks: fast-gds
	@$(call layout_checks,$(FAST_MAKE),$(FAST_PNR),$(FAST_SRC)/tests/reset,fast,\
	  $(call step,fast-macros,$(SUBMAKE) --no-print-directory fast-macros);)

# Each gate's load, slew and enable timing on the routed layout; the gates of revision 2.1 by their names
fast-clock-gates: fast-gds
	$(FAST_MAKE) clock_gates CLOCK_GATE_OLD_NAMES="$(LP_OLD_GATES)"
	python3 scripts/clock_gate_table.py $(FAST_BUILD)/reports final > $(FAST_BUILD)/reports/clock_gates_final.rst
	@tail -n 1 $(FAST_BUILD)/reports/clock_gates_final.rst

fast-views: fast-gds
	$(call level_views,$(FAST_MAKE),$(FAST_BUILD))

fast-abstract-pins-test: fast-gds
	$(call abstract_pins_test,fast-abstract-pins-test,$(FAST_MAKE),$(FAST_BUILD),$(FAST_BUILD)/abstract_pins_test)

fast-floorplan-test: fast-gds
	$(FAST_MAKE) floorplan-routed-test

fast-equivalence: fast-place
	$(FAST_MAKE) equivalence

fast-images: fast-gds
	$(FAST_MAKE) images

# The speed grade changes no RTL: its copy equals release 2.2's file by file, which the units' proofs against
# 2.2 would otherwise have to show
fast-same-rtl: fast-sources
	@diff -r $(LP_SRC)/rtl $(FAST_SRC)/rtl && echo "fast-same-rtl: the 3.0 RTL equals release 2.2's"

# The comparison on a copy with one changed line, which it must fail on
fast-same-rtl-test: fast-sources
	@rm -rf $(FAST_BUILD)/same_rtl_test && mkdir -p $(FAST_BUILD)/same_rtl_test && cp -r $(FAST_SRC)/rtl $(FAST_BUILD)/same_rtl_test/
	@sed -i 's/settled <= 1.b1;/settled <= 1'"'"'b0;/' $(FAST_BUILD)/same_rtl_test/rtl/lib/ram_2p_512x32.sv
	@if diff -rq $(LP_SRC)/rtl $(FAST_BUILD)/same_rtl_test/rtl; then \
	  echo "fast-same-rtl-test: the changed copy compared equal"; exit 1; fi
	@echo "fast-same-rtl-test: the copy with one changed line differs"

# The clock report on the layout and on a copy with an SRAM clock pin moved early, which it must fail
.PHONY: fast-clock-report-test
fast-clock-report-test: fast-gds
	$(FAST_MAKE) clock-report-test

# Sign-off of the speed grade with its own checks and views
fast-signoff: fast-gds
	@failed=; \
	$(call step,signoff-3.0,signoff run signoff/rivulet_das-fast.toml -j 4 $(SIGNOFF_FLAGS) --out $(FAST_BUILD)/signoff_full); \
	$(call step,fast-checks,$(SUBMAKE) fast-checks); \
	$(call step,fast-views,$(SUBMAKE) fast-views); \
	$(call step,fast-abstract-pins-test,$(SUBMAKE) fast-abstract-pins-test); \
	$(call step,fast-floorplan-test,$(SUBMAKE) fast-floorplan-test); \
	$(call step,fast-clock-report-test,$(SUBMAKE) fast-clock-report-test); \
	$(call step,fast-clock-gates,$(SUBMAKE) fast-clock-gates); \
	$(call step,fast-same-rtl,$(SUBMAKE) fast-same-rtl); \
	$(call step,fast-equivalence-final,$(SUBMAKE) fast-equivalence-final); \
	$(call step,fast-equivalence-fault,$(SUBMAKE) fast-equivalence-fault); \
	$(steps_end)

# Clock figures of the grade at its own clk_core period
include fast/bench.mk

# Power of the grade beside release 2.2's: the workload's whole run and the steady pulses 1-2 and 17-18 on each
# routed layout, one power-only run of each level's configuration per span, then the split by cell group and
# clock domain (scripts/power_split.py, 2.2 first, which fails where a folder was not made on its layout). The
# windows are release 2.2's (LP_WINDOWS): the bench puts the pulse markers on clk_adc's time from its fixed
# seed, and the grade changes neither.
FAST_POWER := $(FAST_BUILD)/power
FAST_POWER_LEVELS := 2.2:signoff/rivulet_das-compact-lp.toml:$(LP_PNR) 3.0:signoff/rivulet_das-fast.toml:$(FAST_PNR)
.PHONY: fast-power-split
fast-power-split: fast-gds lp-gds
	@mkdir -p $(FAST_POWER)
	@status=0; for span in whole $(LP_WINDOWS); do \
	  name=$${span%%:*}; bounds=$${span#*:}; \
	  for level in $(FAST_POWER_LEVELS); do \
	    release=$${level%%:*}; rest=$${level#*:}; config=$${rest%%:*}; \
	    printf '# Generated by fast/fast.mk: power of release %s over %s, for measurement only\ninclude = ["%s"]\n' \
	      $$release $$name $$config > $(FAST_POWER)/$$release-$$name.toml; \
	    if [ $$name != whole ]; then printf '\n[power]\nfrom_ns = %s\nto_ns = %s\n' \
	      $${bounds%%:*} $${bounds#*:} >> $(FAST_POWER)/$$release-$$name.toml; fi; \
	    signoff run $(FAST_POWER)/$$release-$$name.toml --only power -j 4 --out $(FAST_POWER)/so_$$release-$$name \
	      > $(FAST_POWER)/so_$$release-$$name.log 2>&1 || status=1; \
	    grep -h '^figures:' $(FAST_POWER)/so_$$release-$$name.log | sed "s/^/$$release $$name: /"; \
	  done; \
	  python3 scripts/power_split.py $(foreach level,$(FAST_POWER_LEVELS),$(word 1,$(subst :, ,$(level)))=$(word 3,$(subst :, ,$(level))),$(FAST_POWER)/so_$(word 1,$(subst :, ,$(level)))-$$name) \
	    > $(FAST_POWER)/split_$$name.txt 2>&1 || { tail -n 3 $(FAST_POWER)/split_$$name.txt; status=1; }; \
	  echo "fast-power-split: $$name, $(FAST_POWER)/split_$$name.txt"; \
	done; exit $$status
