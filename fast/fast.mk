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
  LEVEL_TREE_INPUTS="flow/level_compact.tcl flow/level_lp.tcl flow/macro_skew.tcl"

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
