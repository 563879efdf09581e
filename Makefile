# Rivulet-DAS build: synthesis, floorplan, scan, power grid and placement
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
SDC_FILES := $(SDC_FUNC) /opt/signoff/sdc.tcl
FLOW_COMMON := flow/libraries.tcl tools/tools.mk
PNR_ENV = BUILD_DIR=$(abspath $(BUILD)) NETLIST=$(abspath $(NETLIST)) SDC_FUNC=$(abspath $(SDC_FUNC))

.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch detail_place check_floorplan eqcheck early \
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
STAMP_INPUTS_floorplan := $(NETLIST) flow/floorplan.tcl flow/constraints.tcl $(FLOW_COMMON) $(SDC_FILES)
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

# Floorplan and scan targets, on the database at the start of placement and on the placed one
CHECK_PLACED ?= $(PNR)/placed.odb
check_floorplan: $(PNR)/pdn.odb $(CHECK_PLACED)
	BUILD_DIR=$(abspath $(BUILD)) CHECK_STAGE=start CHECK_DB=$(abspath $(PNR)/pdn.odb) \
	  $(call place_route,scripts/check_floorplan.tcl,$(PNR)/check_start.log)
	BUILD_DIR=$(abspath $(BUILD)) CHECK_STAGE=placed CHECK_DB=$(abspath $(CHECK_PLACED)) \
	  $(call place_route,scripts/check_floorplan.tcl,$(PNR)/check_placed.log)
	@grep -h '^FAIL\|^check_floorplan' $(PNR)/check_start.log $(PNR)/check_placed.log

# Equivalence of the placed netlist with the RTL, scan enable held low
EQ_NETLIST ?= $(PNR)/placed.v
eqcheck: $(EQ_NETLIST) $(NETLIST)
	$(call equivalence,$(SYNTH)/files.f,$(EQ_NETLIST),$(BUILD)/equivalence)

# Constraints and taps of the placed design
early: $(PNR)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(PNR)/placed.def

# What CI runs: placement with the chains, then the checks and the equivalence proof
ci-flow: $(PNR)/placed.odb
	$(MAKE) check_floorplan
	$(MAKE) eqcheck

# Every check of continuous integration; the README's test command
test:
	BUILD=$(BUILD) bash tests/run_all.sh

times:
	@for log in $(SYNTH)/synth.log $(PNR)/*.log; do \
	  [ -f $$log.time ] && printf "%-24s %8s s\n" $$(basename $$log .log) $$(cat $$log.time); done; true

clean:
	rm -rf $(SYNTH) $(PNR) $(STAMPS) $(BUILD)/equivalence $(BUILD)/reports

FORCE:
