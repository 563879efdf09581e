# Rivulet-DAS build: synthesis, floorplan, scan, power grid, placement, clock trees, routing, GDS and sign-off
# BUILD may be the build link or any empty folder. RTL_LIST may name a source list in place of design.json's.

DESIGN := rivulet_das
BUILD ?= build
SDC_FUNC ?= constraints/func.sdc
RTL_LIST ?=

include tools/tools.mk

SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH)/$(DESIGN).v
# SDC_MORE names the files that SDC_FUNC reads in turn, so that their content counts in the stamps
SDC_MORE ?=
SDC_FILES := $(SDC_FUNC) $(SDC_MORE) /opt/signoff/sdc.tcl
FLOW_LEVEL ?=
FLOW_COMMON := flow/libraries.tcl tools/tools.mk $(if $(FLOW_LEVEL),flow/level_$(FLOW_LEVEL).tcl)
LEVEL_ENV := $(if $(FLOW_LEVEL),FLOW_LEVEL=$(FLOW_LEVEL))
PNR_ENV = BUILD_DIR=$(abspath $(BUILD)) NETLIST=$(abspath $(NETLIST)) SDC_FUNC=$(abspath $(SDC_FUNC)) $(LEVEL_ENV)

.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch detail_place check_floorplan equivalence early \
  ci-flow test times clean FORCE

all: detail_place check_floorplan

# Sources: design.json's list unless RTL_LIST names another
$(SYNTH)/files.f: FORCE
	@mkdir -p $(SYNTH)
	@if [ -n "$(RTL_LIST)" ]; then cat $(RTL_LIST); \
	else python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; fi > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Content stamps: a stage is redone when what it reads has changed, whatever the files' dates
STAMP_INPUTS_synth := $(SYNTH)/files.f $(SDC_FILES) $(TOOL_FILES)
LEVEL_FLOORPLAN_INPUTS ?=
STAMP_INPUTS_floorplan := $(NETLIST) flow/floorplan.tcl flow/constraints.tcl $(FLOW_COMMON) $(SDC_FILES) \
  $(LEVEL_FLOORPLAN_INPUTS)
STAMP_INPUTS_scan_swap := $(PNR)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
STAMP_INPUTS_pdn := $(PNR)/scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
STAMP_INPUTS_global_place := $(PNR)/pdn.odb flow/global_place.tcl flow/constraints.tcl $(FLOW_COMMON) $(SDC_FILES)
STAMP_INPUTS_scan_stitch := $(PNR)/global_place.odb flow/scan_stitch.tcl flow/scan_domains.tcl $(FLOW_COMMON)
STAMP_INPUTS_detail_place := $(PNR)/scan_stitch.odb flow/detail_place.tcl flow/constraints.tcl $(FLOW_COMMON) $(SDC_FILES)

$(foreach stage,synth floorplan scan_swap pdn global_place scan_stitch detail_place,\
  $(eval $(STAMPS)/$(stage).sha: $(STAMP_INPUTS_$(stage))))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@cat $(STAMP_INPUTS_$*) $(if $(filter synth,$*),$$(cat $(SYNTH)/files.f)) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha
	$(call synthesize,$(DESIGN),$(SYNTH)/files.f,$(SDC_FUNC),$(SYNTH))

# Layout stages, each saving its database
floorplan: $(PNR)/floorplan.odb
scan_swap: $(PNR)/scan_swap.odb
pdn: $(PNR)/pdn.odb
global_place: $(PNR)/global_place.odb
scan_stitch: $(PNR)/scan_stitch.odb
detail_place: $(PNR)/placed.odb

$(PNR)/%.odb: $(STAMPS)/%.sha
	@mkdir -p $(PNR)
	$(PNR_ENV) $(call place_route,flow/$*.tcl,$(PNR)/$*.log)

$(PNR)/placed.odb: $(STAMPS)/detail_place.sha
	@mkdir -p $(PNR)
	$(PNR_ENV) $(call place_route,flow/detail_place.tcl,$(PNR)/detail_place.log)

$(PNR)/scan_stitch.v $(PNR)/placed.v $(PNR)/placed.def: %: ;
$(PNR)/scan_stitch.v: $(PNR)/scan_stitch.odb
$(PNR)/placed.v $(PNR)/placed.def: $(PNR)/placed.odb

# Floorplan and scan targets on the database at the start of placement, which also records the macro places, then
# on the placed database and, where CHECK_ROUTED names one, the routed database. Either can be left out by naming
# none.
CHECK_START ?= $(PNR)/pdn.odb
CHECK_PLACED ?= $(PNR)/placed.odb
CHECK_ROUTED ?=
CHECK_MACROS ?= $(PNR)/check_macros.txt
CHECK_ENV = $(LEVEL_ENV) BUILD_DIR=$(abspath $(BUILD)) CHECK_MACROS=$(abspath $(CHECK_MACROS))
CHECK_LOGS = $(PNR)/check_start.log $(if $(CHECK_PLACED),$(PNR)/check_placed.log) \
  $(if $(CHECK_ROUTED),$(PNR)/check_routed.log)
check_floorplan: $(CHECK_START) $(CHECK_PLACED) $(CHECK_ROUTED)
	$(CHECK_ENV) CHECK_STAGE=start CHECK_DB=$(abspath $(CHECK_START)) \
	  $(call place_route,scripts/check_floorplan.tcl,$(PNR)/check_start.log)
	$(if $(CHECK_PLACED),$(CHECK_ENV) CHECK_STAGE=placed CHECK_DB=$(abspath $(CHECK_PLACED)) \
	  $(call place_route,scripts/check_floorplan.tcl,$(PNR)/check_placed.log))
	$(if $(CHECK_ROUTED),$(CHECK_ENV) CHECK_STAGE=routed CHECK_DB=$(abspath $(CHECK_ROUTED)) \
	  $(call place_route,scripts/check_floorplan.tcl,$(PNR)/check_routed.log))
	@grep -h '^FAIL\|^n/a\|^check_floorplan' $(CHECK_LOGS)

# The routed check on copies of the routed database with a fault planted, each of which it must fail on: frame
# buffer bank 0 moved 10 um east along its edge, which keeps its edge, orientation and pin side, and a die 0.96 um
# wider. CI builds no routed layout, so make signoff runs this on the compact derivative.
.PHONY: floorplan-routed-test
FLOORPLAN_TEST := $(BUILD)/floorplan_test
FLOORPLAN_FAULT_moved := ^FAIL u_frame_buffer.u_bank0.u_macro is at .* at the start of placement$$
FLOORPLAN_FAULT_wider := ^FAIL die is .*, fixed at
floorplan-routed-test: $(CHECK_START) $(PNR)/final.odb
	@mkdir -p $(FLOORPLAN_TEST)
	$(CHECK_ENV) CHECK_STAGE=start CHECK_DB=$(abspath $(CHECK_START)) \
	  $(call place_route,scripts/check_floorplan.tcl,$(FLOORPLAN_TEST)/start.log)
	$(CHECK_ENV) CHECK_STAGE=routed CHECK_DB=$(abspath $(PNR)/final.odb) \
	  $(call place_route,scripts/check_floorplan.tcl,$(FLOORPLAN_TEST)/routed.log)
	@grep -h '^FAIL\|^check_floorplan' $(FLOORPLAN_TEST)/start.log $(FLOORPLAN_TEST)/routed.log
	@for fault in moved wider; do \
	  FAULT=$$fault FAULT_DB=$(abspath $(PNR)/final.odb) FAULT_OUT=$(abspath $(FLOORPLAN_TEST))/$$fault.odb \
	    $(call place_route,tests/floorplan/plant_fault.tcl,$(FLOORPLAN_TEST)/$$fault.plant.log); \
	done
	@status=0; for fault in moved wider; do \
	  log=$(FLOORPLAN_TEST)/$$fault.log; \
	  case $$fault in moved) pattern='$(FLOORPLAN_FAULT_moved)';; *) pattern='$(FLOORPLAN_FAULT_wider)';; esac; \
	  if ( $(CHECK_ENV) CHECK_STAGE=routed CHECK_DB=$(abspath $(FLOORPLAN_TEST))/$$fault.odb \
	      $(call place_route,scripts/check_floorplan.tcl,$$log) ) > /dev/null; then \
	    echo "floorplan-routed-test: the copy with the $$fault fault passed"; status=1; \
	  elif grep -q '^check_floorplan: [0-9]* faults' $$log && grep -q "$$pattern" $$log; then \
	    grep -h "$$pattern\|^check_floorplan" $$log; \
	  else \
	    grep -v '^read ' $$log | tail -n 10; \
	    echo "floorplan-routed-test: the copy with the $$fault fault did not fail on it"; status=1; \
	  fi; \
	  rm -f $(FLOORPLAN_TEST)/$$fault.odb; \
	done; exit $$status
	@echo "floorplan-routed-test: the routed database passes, and the moved macro and the wider die each fail"

# Equivalence of the placed netlist with the RTL, scan enable held low
EQ_NETLIST ?= $(PNR)/placed.v
equivalence: $(EQ_NETLIST) $(NETLIST)
	$(call equivalence,$(SYNTH)/files.f,$(EQ_NETLIST),$(BUILD)/equivalence)

# Constraints and taps of the placed design
early: $(PNR)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(PNR)/placed.def

# Clock trees, routing, the ECO on extracted wires and the sign-off views, timed in both modes at both corners
.PHONY: cts route eco final gds clock_report images signoff
SDC_SHIFT ?= constraints/shift.sdc
# LEVEL_TREE_INPUTS names a level's own files that the stages from the clock tree on read
LEVEL_TREE_INPUTS ?=
TREE_COMMON := flow/corners.tcl tools/layout_hooks.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_MORE) $(SDC_SHIFT) /opt/signoff/sdc.tcl \
  $(LEVEL_TREE_INPUTS)
TREE_ENV = $(PNR_ENV) SDC_SHIFT=$(abspath $(SDC_SHIFT))
STAMP_INPUTS_cts := $(PNR)/placed.odb flow/cts.tcl $(TREE_COMMON)
STAMP_INPUTS_route := $(PNR)/cts.odb flow/route.tcl $(TREE_COMMON)
STAMP_INPUTS_eco := $(PNR)/route.odb flow/eco.tcl $(TREE_COMMON)
STAMP_INPUTS_final := $(PNR)/eco.odb flow/final.tcl $(TREE_COMMON)
STAMP_INPUTS_gds := $(PNR)/final.def flow/stream_gds.py
$(foreach stage,cts route eco final gds,$(eval $(STAMPS)/$(stage).sha: $(STAMP_INPUTS_$(stage))))

cts: $(PNR)/cts.odb
route: $(PNR)/route.odb
eco: $(PNR)/eco.odb
final: $(PNR)/final.odb
gds: $(PNR)/final.gds

$(PNR)/cts.odb $(PNR)/route.odb $(PNR)/eco.odb $(PNR)/final.odb: $(PNR)/%.odb: $(STAMPS)/%.sha
	@mkdir -p $(PNR) $(BUILD)/reports
	$(TREE_ENV) $(call place_route,flow/$*.tcl,$(PNR)/$*.log)

$(PNR)/final.def $(PNR)/final.v $(PNR)/final.spef: $(PNR)/final.odb ;

# GDS: the routed DEF with the kit's cell and SRAM layouts, by KLayout
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

$(PNR)/final.gds: $(STAMPS)/gds.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(PNR)/final.def -rd gds_file=$@ -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" > $(PNR)/gds.log 2>&1 || { tail -20 $(PNR)/gds.log; exit 1; }
	@tail -1 $(PNR)/gds.log

# Strict antenna check of the GDS, by a copy of the PDK's antenna deck that counts a driver only once a layer
# at or below the one judged joins it. The copy is written into the build at run time. Ratios of cumulative
# metal up to 220 may stand against the limit of 200; any other marker fails, and so does a missing run or report.
# Single-threaded, it took ten minutes on the block.
.PHONY: antenna-strict antenna-strict-test
ANTENNA_GDS ?= $(PNR)/final.gds
ANTENNA_TOP ?= $(DESIGN)
ANTENNA_DIR ?= $(BUILD)/antenna_strict
ANTENNA_THREADS ?= 1
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-strict: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/antenna_strict.rpt
	python3 scripts/antenna_strict.py deck $(KIT_DRC)/antenna.drc $(ANTENNA_DIR)/strict.drc
	/usr/bin/time -o $(ANTENNA_DIR)/run.time -f %e klayout -b -r $(ANTENNA_DIR)/strict.drc \
	  -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/run.log 2>&1 || { tail -20 $(ANTENNA_DIR)/run.log; exit 1; }
	python3 scripts/antenna_strict.py report $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/antenna_strict.rpt

# The check on inverters whose inputs carry Metal2 plates: ratios of 150 and 210 must pass, and 300 must fail
ANTENNA_TEST := $(BUILD)/antenna_test
antenna-strict-test:
	@mkdir -p $(ANTENNA_TEST)
	klayout -zz -r tests/cases/antenna_plates.py -rd cells=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd out=$(ANTENNA_TEST)/within.gds -rd ratios="150 210"
	klayout -zz -r tests/cases/antenna_plates.py -rd cells=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd out=$(ANTENNA_TEST)/over.gds -rd ratios="150 210 300"
	$(SUBMAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_TEST)/within.gds ANTENNA_TOP=antenna_plates \
	  ANTENNA_DIR=$(ANTENNA_TEST)/within
	@if $(SUBMAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_TEST)/over.gds ANTENNA_TOP=antenna_plates \
	  ANTENNA_DIR=$(ANTENNA_TEST)/over; then echo "antenna-strict-test: a ratio of 300 passed"; exit 1; fi
	@grep -q '^FAIL   Ant.b_Metal2     ratio 300.0' $(ANTENNA_TEST)/over/antenna_strict.rpt \
	  || { echo "antenna-strict-test: the ratio of 300 is not what failed"; exit 1; }
	@echo "antenna-strict-test: 150 and 210 stand, 300 fails"

# Hand-off views for the chip: abstract, a timing model per corner, and the routed netlist, SPEF, mode
# constraints and GDS. Each corner's model is written in a session of its own.
.PHONY: views
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds
VIEW_INPUTS := $(PNR)/final.odb $(PNR)/final.spef flow/views.tcl flow/abstract_antenna.tcl $(TREE_COMMON)

# The content stamp stays beside the views, so that the run adds nothing elsewhere in the build
$(VIEWS)/inputs.sha: $(VIEW_INPUTS) FORCE
	@mkdir -p $(VIEWS)
	@cat $(VIEW_INPUTS) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

views: $(VIEW_FILES)
	$(LEVEL_ENV) VIEWS_DIR=$(abspath $(VIEWS)) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(call place_route,scripts/check_views.tcl,$(VIEWS)/check_views.log)
	@grep -h '^FAIL\|^abstract:\|^antenna:\|^check_views' $(VIEWS)/check_views.log
	@$(PIN_TABLE_CHECK)

# Pin table of the integration notes, from the abstract and the constraints of mode func as handed off.
# PIN_TABLE_SECTION=compact checks the compact derivative's table against its pin plan instead.
.PHONY: pin_table
PIN_TABLE_INPUTS := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc
PIN_TABLE_SECTION ?=
ifeq ($(PIN_TABLE_SECTION),)
PIN_TABLE_CHECK = python3 scripts/pin_table.py $(PIN_TABLE_INPUTS) doc/integration.rst --check
else ifeq ($(PIN_TABLE_SECTION),compact)
PIN_TABLE_CHECK = python3 scripts/pin_plan.py --check --table doc/integration.rst
else
$(error PIN_TABLE_SECTION=$(PIN_TABLE_SECTION) names no pin table of the integration notes)
endif
pin_table: $(VIEWS)/$(DESIGN).lef
	python3 scripts/pin_table.py $(PIN_TABLE_INPUTS) doc/integration.rst

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/inputs.sha
	$(TREE_ENV) $(call place_route,flow/views.tcl,$(VIEWS)/abstract.log)
	@grep -h '^antenna:' $(VIEWS)/abstract.log

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/inputs.sha
	$(TREE_ENV) VIEW_CORNER=$* $(call place_route,flow/views.tcl,$(VIEWS)/$*.log)

$(foreach view,v spef gds,$(VIEWS)/$(DESIGN).$(view)): $(VIEWS)/$(DESIGN).%: $(PNR)/final.%
	@mkdir -p $(VIEWS)
	cp $< $@

# Skew, insertion delay, SRAM clock offsets and reset timing of each tree on the routed design, in a session per
# corner, joined into one report. CLOCK_REPORT_BUILD names the build whose layout is read and CLOCK_REPORT_DIR the
# folder that takes the reports, which stays in this build, so that another build's layout is judged without
# writing into it.
CLOCK_REPORT_BUILD ?= $(BUILD)
CLOCK_REPORT_DIR ?= $(BUILD)/reports
CLOCK_CORNERS := slow typ fast
CLOCK_REPORT_ENV = $(TREE_ENV) BUILD_DIR=$(abspath $(CLOCK_REPORT_BUILD)) CLOCK_REPORT_DIR=$(abspath $(CLOCK_REPORT_DIR))

# $(call clock_report_corners,stage,report name): every corner runs, and a corner whose session ends without its
# closing line counts as a failure
define clock_report_corners
mkdir -p $(CLOCK_REPORT_DIR)
rm -f $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORT_DIR)/$(2)_$(corner).rpt) $(CLOCK_REPORT_DIR)/$(2).rpt
for corner in $(CLOCK_CORNERS); do \
  ( $(CLOCK_REPORT_ENV) CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_CORNER=$$corner \
    $(call place_route,scripts/clock_report.tcl,$(CLOCK_REPORT_DIR)/$(2)_$$corner.log) ) > /dev/null; \
done; true
@failures=0; for corner in $(CLOCK_CORNERS); do \
  report=$(CLOCK_REPORT_DIR)/$(2)_$$corner.rpt; \
  count=$$(sed -n "s/^clock_report $$corner: \([0-9]*\) failures$$/\1/p" $$report 2> /dev/null); \
  if [ -n "$$count" ]; then cat $$report; echo; \
  else echo "FAIL $$corner: the session ended without its report, see $(CLOCK_REPORT_DIR)/$(2)_$$corner.log"; count=1; fi; \
  failures=$$((failures + count)); \
done > $(CLOCK_REPORT_DIR)/$(2).rpt; echo "clock_report: $$failures failures" >> $(CLOCK_REPORT_DIR)/$(2).rpt; \
cat $(CLOCK_REPORT_DIR)/$(2).rpt; [ $$failures -eq 0 ]
endef

clock_report: $(CLOCK_REPORT_BUILD)/pnr/final.odb
	$(call clock_report_corners,final,clock_report)

# The clock report on a copy of the routed database with one 512-word SRAM's clock pin moved up its tree, at least
# CLOCK_TEST_LEAD earlier at the slow corner, which it must fail on for that pin's offset; the layout itself must
# pass. The copy keeps the layout's extracted wires, and the moved pin's two nets are estimated.
.PHONY: clock-report-test
CLOCK_TEST := $(BUILD)/clock_report_test
CLOCK_TEST_PIN ?= u_frame_buffer.u_bank0.u_macro/B_CLK
CLOCK_TEST_LEAD ?= 0.6
clock-report-test: $(CLOCK_REPORT_BUILD)/pnr/final.odb
	rm -rf $(CLOCK_TEST) && mkdir -p $(CLOCK_TEST)/early/pnr
	@$(SUBMAKE) --no-print-directory clock_report CLOCK_REPORT_DIR=$(CLOCK_TEST)/layout > $(CLOCK_TEST)/layout.log 2>&1 \
	  || { grep '^FAIL\|^clock_report' $(CLOCK_TEST)/layout.log; echo "clock-report-test: the layout itself fails"; exit 1; }
	@grep '^clock_report' $(CLOCK_TEST)/layout/clock_report.rpt
	$(TREE_ENV) EARLY_PIN='$(CLOCK_TEST_PIN)' EARLY_LEAD=$(CLOCK_TEST_LEAD) \
	  EARLY_DB=$(abspath $(CLOCK_REPORT_BUILD))/pnr EARLY_OUT=$(abspath $(CLOCK_TEST))/early/pnr \
	  $(call place_route,tests/clock/plant_early_pin.tcl,$(CLOCK_TEST)/plant.log)
	@grep '^plant_early_pin:' $(CLOCK_TEST)/plant.log
	ln -s $(abspath $(CLOCK_REPORT_BUILD))/pnr/final.spef $(CLOCK_TEST)/early/pnr/final.spef
	@if $(SUBMAKE) --no-print-directory clock_report CLOCK_REPORT_BUILD=$(CLOCK_TEST)/early \
	  CLOCK_REPORT_DIR=$(CLOCK_TEST)/early/reports > $(CLOCK_TEST)/early.log 2>&1; then \
	  echo "clock-report-test: the copy with $(CLOCK_TEST_PIN) moved early passed"; exit 1; fi
	@grep -F 'FAIL $(CLOCK_TEST_PIN) ' $(CLOCK_TEST)/early/reports/clock_report.rpt | grep -q ' slow: offset ' \
	  || { grep '^FAIL\|^clock_report' $(CLOCK_TEST)/early.log; \
	    echo "clock-report-test: the copy did not fail on the offset of $(CLOCK_TEST_PIN)"; exit 1; }
	@grep '^FAIL\|^clock_report' $(CLOCK_TEST)/early/reports/clock_report.rpt
	@rm -f $(CLOCK_TEST)/early/pnr/final.odb
	@echo "clock-report-test: the layout passes, and $(CLOCK_TEST_PIN) moved at least $(CLOCK_TEST_LEAD) ns early fails on its offset"

# The trees on the clock tree stage's database, on wires estimated from the placement: cells by level and master,
# sinks per leaf, load and tree power at the typical corner, then skew, insertion, offsets and reset timing
.PHONY: cts_report
cts_report: $(PNR)/cts.odb
	@mkdir -p $(BUILD)/reports
	$(TREE_ENV) CLOCK_TREE_STAGE=cts $(call place_route,scripts/clock_tree.tcl,$(BUILD)/reports/clock_tree_cts.log)
	@tail -n 4 $(BUILD)/reports/clock_tree_cts.log
	$(call clock_report_corners,cts,clock_report_cts)

# Load, slew and enable timing of each clock gate at the three corners. CLOCK_GATE_STAGE=placed reads the
# placement, where each gate still drives its bank directly and the loads pass the gate's point.
CLOCK_GATE_STAGE ?= final
clock_gate_corner = $(TREE_ENV) CLOCK_GATE_STAGE=$(CLOCK_GATE_STAGE) CLOCK_GATE_CORNER=$(1) \
  CLOCK_GATE_OLD_NAMES="$(CLOCK_GATE_OLD_NAMES)" \
  $(call place_route,scripts/clock_gate_loads.tcl,$(BUILD)/reports/clock_gates_$(CLOCK_GATE_STAGE)_$(1).log)
.PHONY: clock_gates
clock_gates: $(PNR)/$(CLOCK_GATE_STAGE).odb
	@mkdir -p $(BUILD)/reports && rm -f $(BUILD)/reports/clock_gates_$(CLOCK_GATE_STAGE)_*
	$(call clock_gate_corner,slow)
	$(call clock_gate_corner,typ)
	$(call clock_gate_corner,fast)
	@tail -n 1 $(BUILD)/reports/clock_gates_$(CLOCK_GATE_STAGE)_*.rpt

# Pictures of the placed and routed layouts, cut to 64 colours
images: $(PNR)/placed.def $(PNR)/final.def
	@mkdir -p $(BUILD)/reports
	for stage in placed final; do \
	  IMAGE_DEF=$(PNR)/$$stage.def IMAGE_PNG=$(BUILD)/reports/$$stage.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/reports/$$stage.image.log 2>&1 \
	    || { tail -20 $(BUILD)/reports/$$stage.image.log; exit 1; }; \
	  convert $(BUILD)/reports/$$stage.png -colors 64 PNG8:$(BUILD)/reports/$$stage.png; \
	done

# Recipes start sub-makes through SUBMAKE. Make runs a recipe line that names MAKE itself even under -n, so a
# dry run of make signoff would start the sign-off; through a variable the line is printed instead.
SUBMAKE = $(MAKE)

# Steps of the sign-off recipes. Every step runs; a step that ends non-zero is named with its exit status, and
# the recipe ends with status 1 after its last step, naming every step that failed, so that make's own closing
# error line is never the only trace of a failure.
step = { $(2); } || { rc=$$?; echo "$@: step $(1) ended with exit status $$rc"; failed="$$failed $(1)"; }
steps_end = if [ -n "$$failed" ]; then echo "$@: failed steps:$$failed"; exit 1; fi; echo "$@: every step ended with exit status 0"

# The whole sign-off. It reads the files under build/; a build elsewhere gets a copy of the configuration
# that points into it.
SIGNOFF_CONFIG := $(if $(filter build,$(BUILD)),signoff/$(DESIGN).toml,$(BUILD)/signoff_config/$(DESIGN).toml)
$(BUILD)/signoff_config/$(DESIGN).toml: signoff/$(DESIGN).toml
	@mkdir -p $(dir $@)
	sed 's|= "build/|= "$(abspath $(BUILD))/|' $< > $@

# The sign-off command first, then the own checks on the same build: clock skew, insertion and recovery
# per domain, the scan shift through the chains, the four-state power-on, the strict antenna deck, and
# the hand-off views with their read-back, and the floorplan check (utilization at the start of placement,
# outline, macros, pins and chains) on the databases at the start and end of placement and on the routed one.
# Revision 1.1, the compact derivative, its revision 2.1, the low-power release 2.2, the speed grade 3.0 and
# its repairs 3.1 and 3.2 follow, each with its own checks and views. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
signoff: $(NETLIST) $(PNR)/final.def $(PNR)/final.gds $(SIGNOFF_CONFIG)
	@failed=; \
	$(call step,signoff-1.0,signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full); \
	$(call step,clock_report,$(SUBMAKE) clock_report); \
	$(call step,scan-sim,$(SUBMAKE) scan-sim); \
	$(call step,reset-sim,$(SUBMAKE) reset-sim); \
	$(call step,antenna-strict,$(SUBMAKE) antenna-strict); \
	$(call step,views,$(SUBMAKE) views); \
	$(call step,check_floorplan,$(SUBMAKE) check_floorplan CHECK_ROUTED=$(PNR)/final.odb); \
	$(call step,eco1-signoff,$(SUBMAKE) eco1-signoff); \
	$(call step,compact-signoff,$(SUBMAKE) compact-signoff); \
	$(call step,eco2-signoff,$(SUBMAKE) eco2-signoff); \
	$(call step,lp-signoff,$(SUBMAKE) lp-signoff); \
	$(call step,fast-signoff,$(SUBMAKE) fast-signoff); \
	$(call step,fast31-signoff,$(SUBMAKE) fast31-signoff); \
	$(call step,fast32-signoff,$(SUBMAKE) fast32-signoff); \
	$(steps_end)

# Power of the workload at the slow and fast corners, for the integration notes. The whole sign-off reports
# the typical corner; each other corner gets a configuration of its own and a power-only run.
POWER_CORNERS := slow_1p08V_125C fast_1p32V_m40C
.PHONY: power-corners
power-corners: $(PNR)/final.def $(SIGNOFF_CONFIG)
	@mkdir -p $(BUILD)/signoff_config
	@status=0; for corner in $(POWER_CORNERS); do \
	  printf 'include = ["%s"]\nname = "$(DESIGN)_power_%s"\n[power]\ncorner = "%s"\n' \
	    $(SIGNOFF_CONFIG) $$corner $$corner > $(BUILD)/signoff_config/power_$$corner.toml; \
	  signoff run $(BUILD)/signoff_config/power_$$corner.toml --only power -j 4 \
	    --out $(BUILD)/signoff_power_$$corner > $(BUILD)/signoff_power_$$corner.log 2>&1 || status=1; \
	  grep -h 'power_mw\|SIGNOFF' $(BUILD)/signoff_power_$$corner.log | tail -n 3; \
	done; exit $$status

# What CI runs: placement with the chains, then the checks and the equivalence proof
ci-flow: $(PNR)/placed.odb
	$(SUBMAKE) check_floorplan
	$(SUBMAKE) equivalence

# Every check of continuous integration; the README's test command
test:
	BUILD=$(BUILD) bash tests/run_all.sh

# Own simulations: scan shift through the stitched chains, and the four-state power-on reset of the RTL
.PHONY: scan-sim reset-sim
SIM_SEED ?= 1
SCAN_SIM := $(BUILD)/scan_sim
RESET_SIM := $(BUILD)/reset_sim
SRAM_MODELS := $(foreach model,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,\
  $(KIT_LIBS)/sg13g2_sram/verilog/$(model).v)
CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call bench_result,log,exit status): the bench's errors and its last result line; fails unless both are clean
bench_result = line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
  grep -E 'ERROR|%Error' $(1) | awk '!seen[$$0]++' | head -n 20; \
  [ -n "$$line" ] || { tail -n 20 $(1); line="0 passed, 1 failed"; }; \
  echo "$$line"; [ $(2) -eq 0 ] && [ "$${line\#* passed, }" = "0 failed" ]

SCAN_NETLIST ?= $(PNR)/placed.v
SCAN_PLUSARGS ?=
scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_SIM)
	@printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv > $(SCAN_SIM)/files.f
	@$(call simulate_netlist,$(SCAN_SIM)/files.f,scan_tb,$(SCAN_SIM)/sim.log,+chains=$(PNR)/scan_chains.rpt +seed=$(SIM_SEED) $(SCAN_PLUSARGS)); \
	  status=$$?; $(call bench_result,$(SCAN_SIM)/sim.log,$$status)

RESET_TESTS ?= tests/reset
reset-sim: $(NETLIST)
	@mkdir -p $(RESET_SIM)
	@python3 $(RESET_TESTS)/register_list.py $(NETLIST) $(RESET_SIM)/registers.svh > /dev/null
	@{ printf '%s\n' -DFUNCTIONAL +incdir+$(RESET_SIM); cat $(SYNTH)/files.f; \
	  printf '%s\n' tb/cells/sg13g2_cells.sv $(SRAM_MODELS) $(RESET_TESTS)/reset_tb.sv; } > $(RESET_SIM)/files.f
	@$(call simulate,$(RESET_SIM)/files.f,reset_tb,$(RESET_SIM)/sim.log,+seed=$(SIM_SEED)); \
	  status=$$?; $(call bench_result,$(RESET_SIM)/sim.log,$$status)

times:
	@for log in $(SYNTH)/synth.log $(PNR)/*.log; do \
	  [ -f $$log.time ] && printf "%-24s %8s s\n" $$(basename $$log .log) $$(cat $$log.time); done; true

# Functional ECO 1: the patched copy, its synthesis and the ECO stage on the base's routed database
include eco/eco.mk

# Compact derivative: revision 1.1 laid out again in a smaller outline
include compact/compact.mk

include eco2/eco2.mk

# Low-power derivative: revision 2.1 laid out again from synthesis in the compact outline
include lp/lp.mk
include lp/survivors.mk

# Speed grade: release 2.2 with clk_core at 140 MHz, laid out again from synthesis in the compact outline
include fast/fast.mk
include fast31/fast31.mk
include fast32/fast32.mk

# Rebuild of the released levels against release 2.2's outputs
include release.mk

clean:
	rm -rf $(SYNTH) $(PNR) $(STAMPS) $(BUILD)/equivalence $(BUILD)/reports

FORCE:
