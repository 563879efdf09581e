# Low-power derivative (release 2.2): revision 2.1's copy with the power patches on top, laid out again from
# synthesis in release 2.0's outline, pin plan, macro places and spare plan

LP := lp
LP_BUILD := $(BUILD)/$(LP)
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_PNR := $(LP_BUILD)/pnr
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_LIST=$(LP_SRC)/files.f FLOW_LEVEL=$(LP) \
  LEVEL_FLOORPLAN_INPUTS="$(COMPACT_INPUTS) flow/level_compact.tcl"

.PHONY: lp-sources lp-synth
lp-sources: $(LP_SRC)/sources.sha

# Revision 2.1's copy with these patches on top, made again whenever either changes in content
$(LP_SRC)/sources.sha: $(ECO2_SRC)/sources.sha FORCE
	@mkdir -p $(LP_BUILD)
	@cat $(ECO2_SRC)/sources.sha $(LP_PATCHES) lp/design.json | sha256sum > $(LP_BUILD)/sources.sha.new
	@if ! cmp -s $(LP_BUILD)/sources.sha.new $@; then \
	  rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(LP_SRC)/ \
	  && for patch in $(LP_PATCHES); do \
	    patch -p1 -s -d $(LP_SRC) --no-backup-if-mismatch < $$patch \
	      || { echo "lp-sources: $$patch does not apply"; exit 1; }; done \
	  && python3 -c 'import json; print("\n".join(json.load(open("lp/design.json"))["files"]))' \
	    | sed 's|^build/$(LP)/src/|$(LP_SRC)/|' > $(LP_SRC)/files.f \
	  && mv $(LP_BUILD)/sources.sha.new $@; \
	else rm -f $(LP_BUILD)/sources.sha.new; fi

# Synthesis of the patched copy, with the block's script and constraints
LP_NETLIST := $(LP_BUILD)/synth/$(DESIGN).v
lp-synth: lp-sources
	$(LP_MAKE) synth

# Layout: release 2.0's stages and level settings in the derivative's build folder, with its own clock trees
.PHONY: lp-place lp-cts lp-clock-tree lp-gds lp-checks lp-views lp-signoff lp-equivalence lp-ci-flow lp-pins \
  lp-spares lp-macros lp-images lp-power-windows lp-clock-gates lp-clock-gates-test lp-pins-test lp-spares-test lp-abstract-pins-test lp-floorplan-test

lp-place: lp-synth
	$(LP_MAKE) detail_place check_floorplan

lp-cts: lp-synth
	$(LP_MAKE) cts

lp-gds: lp-synth
	$(LP_MAKE) gds

# The trees after clock tree synthesis, judged before routing
lp-clock-tree: lp-synth
	$(LP_MAKE) cts_report

lp-pins: $(LP_PNR)/final.def
	python3 scripts/check_pin_plan.py flow/compact_pins.csv $(LP_PNR)/final.def

lp-spares: $(LP_PNR)/final.def
	python3 scripts/check_spares.py $(LP_PNR)/final.def $(LP_PNR)/scan_chains.rpt

# Macro places and orientations as release 2.0's: the floorplan check records them at 2.0's start of placement
# and holds the derivative's placed and routed databases to that record
lp-macros: $(COMPACT_PNR)/pdn.odb lp-gds
	$(LP_MAKE) check_floorplan CHECK_START=$(abspath $(COMPACT_PNR)/pdn.odb) CHECK_ROUTED=$(LP_PNR)/final.odb \
	  CHECK_MACROS=$(LP_PNR)/check_macros_2.0.txt

# The own checks on the routed layout, after 2.0's macro places, whose floorplan check writes the same logs
lp-checks: lp-gds
	@$(call layout_checks,$(LP_MAKE),$(LP_PNR),$(LP_SRC)/tests/reset,lp,\
	  $(call step,lp-macros,$(SUBMAKE) --no-print-directory lp-macros);)

# Each gate's load, slew and enable timing on the routed layout; the gates that revision 2.1 already has are
# found by their instance names in its copy
LP_OLD_GATES = $$(grep -rhoE 'clock_gate +u_[a-z0-9_]+' $(ECO2_SRC)/rtl | awk '{print $$2}' | sort -u | tr '\n' ' ')
lp-clock-gates: lp-gds
	$(LP_MAKE) clock_gates CLOCK_GATE_OLD_NAMES="$(LP_OLD_GATES)"
	python3 scripts/clock_gate_table.py $(LP_BUILD)/reports final > $(LP_BUILD)/reports/clock_gates_final.rst
	@tail -n 1 $(LP_BUILD)/reports/clock_gates_final.rst

lp-clock-gates-test: lp-place
	@mkdir -p $(LP_BUILD)/reports
	@if $(LP_MAKE) clock_gates CLOCK_GATE_STAGE=placed CLOCK_GATE_OLD_NAMES="$(LP_OLD_GATES)" \
	  > $(LP_BUILD)/reports/clock_gates_test.log 2>&1; then \
	  echo "lp-clock-gates-test: the placed database, with every gate on its bank, passed"; exit 1; fi
	@grep -q 'load over point' $(LP_BUILD)/reports/clock_gates_placed_slow.rpt \
	  || { echo "lp-clock-gates-test: failed without a gate over its load point"; exit 1; }
	@echo "lp-clock-gates-test: the placed database fails, $$(grep -c 'load over point' \
	  $(LP_BUILD)/reports/clock_gates_placed_slow.rpt) gates over the load point at slow"

lp-views: lp-gds
	$(call level_views,$(LP_MAKE),$(LP_BUILD))

lp-pins-test: lp-place
	$(call placed_pins_test,lp-pins-test,$(LP_PNR),$(LP_BUILD)/pins_test)

lp-spares-test: lp-synth
	$(call placed_spares_test,lp-spares-test,$(LP_MAKE),$(LP_PNR),$(LP_BUILD)/spares_test)

lp-abstract-pins-test: lp-gds
	$(call abstract_pins_test,lp-abstract-pins-test,$(LP_MAKE),$(LP_BUILD),$(LP_BUILD)/abstract_pins_test)

lp-floorplan-test: lp-gds
	$(LP_MAKE) floorplan-routed-test

lp-equivalence: lp-place
	$(LP_MAKE) equivalence

lp-ci-flow: lp-place
	python3 scripts/check_pin_plan.py flow/compact_pins.csv $(LP_PNR)/placed.def
	python3 scripts/check_spares.py $(LP_PNR)/placed.def $(LP_PNR)/scan_chains.rpt
	$(LP_MAKE) equivalence

lp-images: lp-gds
	$(LP_MAKE) images

# Sign-off of the derivative, after revision 2.1's in make signoff
lp-signoff: lp-gds
	@failed=; \
	$(call step,signoff-2.2,signoff run signoff/rivulet_das-compact-lp.toml -j 4 $(SIGNOFF_FLAGS) --out $(LP_BUILD)/signoff_full); \
	$(call step,lp-checks,$(SUBMAKE) lp-checks); \
	$(call step,lp-views,$(SUBMAKE) lp-views); \
	$(call step,lp-abstract-pins-test,$(SUBMAKE) lp-abstract-pins-test); \
	$(call step,lp-floorplan-test,$(SUBMAKE) lp-floorplan-test); \
	$(call step,lp-lockstep,$(SUBMAKE) lp-lockstep); \
	$(call step,lp-clock-gates,$(SUBMAKE) lp-clock-gates); \
	$(call step,lp-clock-gates-test,$(SUBMAKE) lp-clock-gates-test); \
	$(steps_end)

# Checks of the clock gates against revision 2.1
include lp/bench.mk

# Enable cones of the clock gates in the routed and the synthesized netlist, each gate of revision 2.1 apart from
# the new ones: the test enable of every gate must come from test_mode, and the table counts the combinational
# cells of each cone and of their union
LP_CONES := $(LP_BUILD)/enable_cones
LP_CONES_ROUTED ?= $(LP_PNR)/final.v
LP_CONES_SYNTH ?= $(LP_NETLIST)
LP_CONES_REFERENCE_ROUTED ?= $(ECO2_PNR)/final.v
LP_CONES_REFERENCE_SYNTH ?= $(ECO2_NETLIST)
LP_CONES_CHECK = python3 scripts/enable_cones.py $(1) --liberty $(CELL_LIB) $(SRAM_LIBS) --reference $(2) \
  --patch lp/rtl.patch --out $(3).txt --flops $(3)_flops.txt
.PHONY: lp-enable-cones lp-enable-cones-test
lp-enable-cones: $(LP_CONES_ROUTED) $(LP_CONES_SYNTH) $(LP_CONES_REFERENCE_ROUTED) $(LP_CONES_REFERENCE_SYNTH)
	@mkdir -p $(LP_CONES)
	$(call LP_CONES_CHECK,$(LP_CONES_ROUTED),$(LP_CONES_REFERENCE_ROUTED),$(LP_CONES)/routed)
	$(call LP_CONES_CHECK,$(LP_CONES_SYNTH),$(LP_CONES_REFERENCE_SYNTH),$(LP_CONES)/synth)

# The check on copies of the routed netlist that it must fail on: the first gate's test enable moved to scan_en,
# every gate taken out, and the netlist cut off at its middle
LP_CONES_TEST := $(LP_CONES)/test
LP_CONES_FAULT_scan_en := ^FAIL .*: SCE comes from scan_en, not test_mode$$
LP_CONES_FAULT_no_gate := ^enable_cones: no sg13g2_slgcp_1 in
LP_CONES_FAULT_cut := ^enable_cones: .*: unexpected end at token
lp-enable-cones-test: $(LP_CONES_ROUTED) $(LP_CONES_REFERENCE_ROUTED)
	@mkdir -p $(LP_CONES_TEST)
	awk '/^ *sg13g2_slgcp_1 / && !done { gate = 1 } gate && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(scan_en)"); \
	  gate = 0; done = 1 } { print }' $(LP_CONES_ROUTED) > $(LP_CONES_TEST)/scan_en.v
	awk '/^ *sg13g2_slgcp_1 / { skip = 1 } !skip { print } skip && /\);$$/ { skip = 0 }' $(LP_CONES_ROUTED) \
	  > $(LP_CONES_TEST)/no_gate.v
	head -c $$(( $$(wc -c < $(LP_CONES_ROUTED)) / 2 )) $(LP_CONES_ROUTED) > $(LP_CONES_TEST)/cut.v
	@status=0; for fault in scan_en no_gate cut; do \
	  case $$fault in scan_en) pattern='$(LP_CONES_FAULT_scan_en)';; no_gate) pattern='$(LP_CONES_FAULT_no_gate)';; \
	    *) pattern='$(LP_CONES_FAULT_cut)';; esac; \
	  if $(call LP_CONES_CHECK,$(LP_CONES_TEST)/$$fault.v,$(LP_CONES_REFERENCE_ROUTED),$(LP_CONES_TEST)/$$fault) \
	      > $(LP_CONES_TEST)/$$fault.log 2>&1; then \
	    echo "lp-enable-cones-test: the copy with the $$fault fault passed"; status=1; \
	  elif grep -q "$$pattern" $(LP_CONES_TEST)/$$fault.log; then \
	    grep -h "$$pattern" $(LP_CONES_TEST)/$$fault.log; \
	  else \
	    tail -n 5 $(LP_CONES_TEST)/$$fault.log; \
	    echo "lp-enable-cones-test: the copy with the $$fault fault did not fail on it"; status=1; \
	  fi; \
	  rm -f $(LP_CONES_TEST)/$$fault.v; \
	done; exit $$status
	@echo "lp-enable-cones-test: the test enable on scan_en, the netlist without gates and the cut netlist each fail"

# Power over the steady pulses 1 to 2 and 17 to 18, beside the whole run that the sign-off judges. The windows
# are the activity bounds of run record low-power trace; each gets a configuration and a power-only run.
LP_WINDOWS := 1-2:57205.2:159605.2 17-18:876405.2:978805.2
.PHONY: lp-power-windows
lp-power-windows: lp-gds
	@mkdir -p $(LP_BUILD)/window
	@status=0; for window in $(LP_WINDOWS); do \
	  name=$${window%%:*}; bounds=$${window#*:}; \
	  printf 'include = ["signoff/rivulet_das-compact-lp.toml"]\n\n[power]\nfrom_ns = %s\nto_ns = %s\n' \
	    $${bounds%%:*} $${bounds#*:} > $(LP_BUILD)/window/lp-pulses-$$name.toml; \
	  signoff run $(LP_BUILD)/window/lp-pulses-$$name.toml --only power -j 4 --out $(LP_BUILD)/so_pulses_$$name \
	    > $(LP_BUILD)/so_pulses_$$name.log 2>&1 || status=1; \
	  grep -h '^figures:' $(LP_BUILD)/so_pulses_$$name.log | sed "s/^/pulses $$name: /"; \
	done; exit $$status
