# Compact derivative of revision 1.1: the patched copy synthesized again and laid out in its own outline, with a
# committed pin plan and spare cells. Every stage is the block's, run in the derivative's build folder with the
# level's settings.

COMPACT := compact
COMPACT_BUILD := $(BUILD)/$(COMPACT)
COMPACT_PNR := $(COMPACT_BUILD)/pnr
COMPACT_INPUTS := flow/compact_pins.csv flow/pin_plan.tcl flow/spares.tcl
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_LIST=$(ECO_SRC)/files.f FLOW_LEVEL=$(COMPACT) \
  LEVEL_FLOORPLAN_INPUTS="$(COMPACT_INPUTS)"

.PHONY: compact-synth compact-place compact-gds compact-checks compact-views compact-signoff compact-equivalence \
  compact-ci-flow compact-pins compact-spares compact-spares-test compact-images compact-pin-plan compact-pin-table \
  compact-pins-test compact-spare-table compact-abstract-pins-test compact-floorplan-test

compact-synth: eco-sources
	$(COMPACT_MAKE) synth

# Placement with the chains, and the floorplan check at its start and end
compact-place: compact-synth
	$(COMPACT_MAKE) detail_place check_floorplan

compact-gds: compact-synth
	$(COMPACT_MAKE) gds

# The routed pins against the plan, and the spare groups
compact-pins: $(COMPACT_PNR)/final.def
	python3 scripts/check_pin_plan.py flow/compact_pins.csv $(COMPACT_PNR)/final.def

# The pin plan from the top's ports, and its table in the integration notes
compact-pin-plan:
	python3 scripts/pin_plan.py

compact-pin-table: compact-pin-plan
	python3 scripts/pin_plan.py --table doc/integration.rst

# $(call moved_pin_check,target,layout,copy): the copy of a layout with clk_core one track east must differ from
# it, and the pin check must fail on the copy for that pin
moved_pin_check = if cmp -s $(2) $(3); then echo "$(1): clk_core was not moved in the copy"; exit 1; fi; \
  python3 scripts/check_pin_plan.py flow/compact_pins.csv $(3) > $(3).log; status=$$?; cat $(3).log; \
  if [ $$status -ne 1 ] || ! grep -q '^FAIL moved: clk_core ' $(3).log; then \
    echo "$(1): the copy with clk_core one track east was not failed for that pin"; exit 1; fi

# $(call placed_pins_test,target,layout folder,test folder): the pin check on the placed DEF, and on a copy with
# clk_core one Metal2 track (480 units) east, which it must fail for that pin
define placed_pins_test
@mkdir -p $(3)
python3 scripts/pin_plan.py --check
python3 scripts/check_pin_plan.py flow/compact_pins.csv $(2)/placed.def
awk '/^PINS /{pins = 1} /^END PINS/{pins = 0} pins && $$1 == "-" {pin = $$2} \
  pins && pin == "clk_core" && ($$2 == "FIXED" || $$2 == "PLACED") {$$4 += 480} {print}' \
  $(2)/placed.def > $(3)/moved.def
@$(call moved_pin_check,$(1),$(2)/placed.def,$(3)/moved.def)
@echo "$(1): the placed pins match the plan, and clk_core one track east fails"
endef

COMPACT_PINS_TEST := $(COMPACT_BUILD)/pins_test
compact-pins-test: compact-place
	$(call placed_pins_test,compact-pins-test,$(COMPACT_PNR),$(COMPACT_PINS_TEST))

compact-spares: $(COMPACT_PNR)/final.def
	python3 scripts/check_spares.py $(COMPACT_PNR)/final.def $(COMPACT_PNR)/scan_chains.rpt

# $(call placed_spares_test,target,level make,layout folder,test folder): the spare check on the placed layout
# with its spare table, and on a copy with one spare input taken off its tie net, which must fail on that input
SPARES_UNTIED_CELL := spare_0_flop_0
SPARES_UNTIED_PIN := SCE
define placed_spares_test
$(2) detail_place
@mkdir -p $(4)
python3 scripts/check_spares.py $(3)/placed.def $(3)/scan_chains.rpt --table $(4)/spares.csv
sed 's/ ( $(SPARES_UNTIED_CELL) $(SPARES_UNTIED_PIN) )//' $(3)/placed.def > $(4)/untied.def
@if cmp -s $(3)/placed.def $(4)/untied.def; then \
  echo "$(1): $(SPARES_UNTIED_CELL)/$(SPARES_UNTIED_PIN) is on no net of the placed DEF"; exit 1; fi
@if python3 scripts/check_spares.py $(4)/untied.def $(3)/scan_chains.rpt > $(4)/untied.log; \
  then cat $(4)/untied.log; echo "$(1): the untied spare passed"; exit 1; fi
@cat $(4)/untied.log
@grep -q '^FAIL $(SPARES_UNTIED_CELL)/$(SPARES_UNTIED_PIN) is on no net' $(4)/untied.log \
  || { echo "$(1): the untied input is not what failed"; exit 1; }
@echo "$(1): the placed spares pass, and $(SPARES_UNTIED_CELL)/$(SPARES_UNTIED_PIN) untied fails"
endef

SPARES_TEST := $(COMPACT_BUILD)/spares_test
compact-spares-test: compact-synth
	$(call placed_spares_test,compact-spares-test,$(COMPACT_MAKE),$(COMPACT_PNR),$(SPARES_TEST))

# $(call layout_checks,level make,layout folder,reset tests,level prefix,more steps): the own checks on a level's
# routed layout, with the level's own pin and spare targets, after any steps of its own
layout_checks = failed=; $(5) \
	$(call step,clock_report,$(1) clock_report); \
	$(call step,scan-sim,$(1) scan-sim SCAN_NETLIST=$(2)/final.v); \
	$(call step,reset-sim,$(1) reset-sim RESET_TESTS=$(3)); \
	$(call step,antenna-strict,$(1) antenna-strict); \
	$(call step,check_floorplan,$(1) check_floorplan CHECK_ROUTED=$(2)/final.odb); \
	$(call step,$(4)-pins,$(SUBMAKE) --no-print-directory $(4)-pins); \
	$(call step,$(4)-spares,$(SUBMAKE) --no-print-directory $(4)-spares); \
	$(steps_end)

compact-checks: compact-gds
	@$(call layout_checks,$(COMPACT_MAKE),$(COMPACT_PNR),$(ECO_SRC)/tests/reset,compact)

# $(call level_views,level make,build folder): hand-off views, with the abstract's pins against the plan, the
# spare table beside them and its group table in the integration notes
define level_views
$(1) views PIN_TABLE_SECTION=compact
python3 scripts/check_pin_plan.py flow/compact_pins.csv $(2)/views/$(DESIGN).lef
python3 scripts/check_spares.py $(2)/pnr/final.def $(2)/pnr/scan_chains.rpt --table $(2)/views/$(DESIGN)_spares.csv
python3 scripts/spare_table.py $(2)/views/$(DESIGN)_spares.csv doc/integration.rst --check
endef

COMPACT_SPARE_TABLE := $(COMPACT_BUILD)/views/$(DESIGN)_spares.csv
COMPACT_ABSTRACT := $(COMPACT_BUILD)/views/$(DESIGN).lef
compact-views: compact-gds
	$(call level_views,$(COMPACT_MAKE),$(COMPACT_BUILD))

# $(call abstract_pins_test,target,level make,build folder,test folder): the abstract's pin check, on the
# abstract and on a copy with clk_core one Metal2 track (0.48 um) east, which it must fail for that pin. The
# abstract comes from the routed layout, which CI does not build, so make signoff runs this after the views.
define abstract_pins_test
$(2) $(3)/views/$(DESIGN).lef
@mkdir -p $(4)
python3 scripts/check_pin_plan.py flow/compact_pins.csv $(3)/views/$(DESIGN).lef
awk '/^ *PIN clk_core$$/{pin = 1} /^ *END clk_core$$/{pin = 0} pin && $$1 == "RECT" {$$2 += 0.48; $$4 += 0.48} {print}' \
  $(3)/views/$(DESIGN).lef > $(4)/moved.lef
@$(call moved_pin_check,$(1),$(3)/views/$(DESIGN).lef,$(4)/moved.lef)
@echo "$(1): the abstract's pins match the plan, and clk_core one track east fails"
endef

ABSTRACT_PINS_TEST := $(COMPACT_BUILD)/abstract_pins_test
compact-abstract-pins-test: compact-gds
	$(call abstract_pins_test,compact-abstract-pins-test,$(COMPACT_MAKE),$(COMPACT_BUILD),$(ABSTRACT_PINS_TEST))

# The routed floorplan check on its planted faults, which needs the routed layout
compact-floorplan-test: compact-gds
	$(COMPACT_MAKE) floorplan-routed-test

compact-spare-table: compact-gds
	@mkdir -p $(dir $(COMPACT_SPARE_TABLE))
	python3 scripts/check_spares.py $(COMPACT_PNR)/final.def $(COMPACT_PNR)/scan_chains.rpt --table $(COMPACT_SPARE_TABLE)
	python3 scripts/spare_table.py $(COMPACT_SPARE_TABLE) doc/integration.rst

compact-equivalence: compact-place
	$(COMPACT_MAKE) equivalence

# Continuous integration: placement with its floorplan, pin plan and spare checks, and the placed netlist's proof
compact-ci-flow: compact-place
	python3 scripts/check_pin_plan.py flow/compact_pins.csv $(COMPACT_PNR)/placed.def
	python3 scripts/check_spares.py $(COMPACT_PNR)/placed.def $(COMPACT_PNR)/scan_chains.rpt
	$(COMPACT_MAKE) equivalence

# Sign-off of the derivative, after revision 1.1's in make signoff
compact-signoff: compact-gds
	@failed=; \
	$(call step,signoff-2.0,signoff run signoff/rivulet_das-compact.toml -j 4 $(SIGNOFF_FLAGS) --out $(COMPACT_BUILD)/signoff_full); \
	$(call step,compact-checks,$(SUBMAKE) compact-checks); \
	$(call step,compact-views,$(SUBMAKE) compact-views); \
	$(call step,compact-abstract-pins-test,$(SUBMAKE) compact-abstract-pins-test); \
	$(call step,compact-floorplan-test,$(SUBMAKE) compact-floorplan-test); \
	$(steps_end)

compact-images: compact-gds
	$(COMPACT_MAKE) images
