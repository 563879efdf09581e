# Metal-only ECO 2 on release 2.0: revision 1.1's patched copy with the patches of revision 2.1, its synthesis,
# and the stage that maps the patch onto the spare cells of the derivative's routed database.

ECO2 := eco2
ECO2_BUILD := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))

.PHONY: eco2-sources eco2-synth
eco2-sources: $(ECO2_SRC)/sources.sha

# Revision 1.1's copy with these patches on top, made again whenever either changes in content
$(ECO2_SRC)/sources.sha: $(ECO_SRC)/sources.sha FORCE
	@mkdir -p $(ECO2_BUILD)
	@cat $(ECO_SRC)/sources.sha $(ECO2_PATCHES) eco2/design.json | sha256sum > $(ECO2_BUILD)/sources.sha.new
	@if ! cmp -s $(ECO2_BUILD)/sources.sha.new $@; then \
	  rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO2_SRC)/ \
	  && for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch \
	      || { echo "eco2-sources: $$patch does not apply"; exit 1; }; done \
	  && python3 -c 'import json; print("\n".join(json.load(open("eco2/design.json"))["files"]))' \
	    | sed 's|^build/$(ECO2)/src/|$(ECO2_SRC)/|' > $(ECO2_SRC)/files.f \
	  && mv $(ECO2_BUILD)/sources.sha.new $@; \
	else rm -f $(ECO2_BUILD)/sources.sha.new; fi

# Synthesis of the patched copy, with the block's script and constraints
ECO2_NETLIST := $(ECO2_BUILD)/synth/$(DESIGN).v
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory synth BUILD=$(ECO2_BUILD) RTL_LIST=$(ECO2_SRC)/files.f

# The patch: changed register inputs rebuilt from their old nets and existing ones, and the new registers, found
# between release 2.0's synthesis and the patched one
ECO2_PNR := $(ECO2_BUILD)/pnr
ECO2_ENV = $(TREE_ENV) ECO2_DIR=$(abspath $(ECO2_BUILD)) ECO2_START=$(abspath $(COMPACT_PNR))

$(ECO2_PNR)/eco2_patch.tcl: $(COMPACT_BUILD)/synth/$(DESIGN).v $(COMPACT_PNR)/final.def eco2-synth flow/eco2_patch.py flow/eco_patch.py
	@mkdir -p $(ECO2_PNR)
	PYTHONHASHSEED=0 python3 flow/eco2_patch.py $(COMPACT_BUILD)/synth/$(DESIGN).v $(ECO2_NETLIST) --liberty $(ECO_LIBERTY) \
	  --placed $(COMPACT_PNR)/final.def --patched-units u_apb_regs. --tcl $@.new --report $(ECO2_PNR)/eco2_patch.rpt
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Stages on release 2.0's routed database, each saving its own
.PHONY: eco2-edit eco2-route
STAMP_INPUTS_eco2_edit := $(COMPACT_PNR)/final.odb $(ECO2_PNR)/eco2_patch.tcl flow/eco2_edit.tcl $(TREE_COMMON)
$(ECO2_BUILD)/stamps/eco2_edit.sha: $(STAMP_INPUTS_eco2_edit)
$(ECO2_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(ECO2_BUILD)/stamps
	@cat $(STAMP_INPUTS_$*) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

eco2-edit: $(ECO2_PNR)/eco2_edit.odb
$(ECO2_PNR)/eco2_edit.odb: $(ECO2_BUILD)/stamps/eco2_edit.sha
	$(ECO2_ENV) $(call place_route,flow/eco2_edit.tcl,$(ECO2_PNR)/eco2_edit.log)

STAMP_INPUTS_eco2_route := $(ECO2_PNR)/eco2_edit.odb flow/eco2_route.tcl $(TREE_COMMON)
$(ECO2_BUILD)/stamps/eco2_route.sha: $(STAMP_INPUTS_eco2_route)
eco2-route: $(ECO2_PNR)/final.odb
$(ECO2_PNR)/final.odb: $(ECO2_BUILD)/stamps/eco2_route.sha
	$(ECO2_ENV) $(call place_route,flow/eco2_route.tcl,$(ECO2_PNR)/eco2_route.log)
$(ECO2_PNR)/final.def $(ECO2_PNR)/final.v $(ECO2_PNR)/final.spef: $(ECO2_PNR)/final.odb ;

# GDS of the ECO layout, as the derivative's
.PHONY: eco2-gds
eco2-gds: $(ECO2_PNR)/final.gds
$(ECO2_PNR)/final.gds: $(ECO2_PNR)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO2_PNR)/final.def -rd gds_file=$@ -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" > $(ECO2_PNR)/gds.log 2>&1 || { tail -20 $(ECO2_PNR)/gds.log; exit 1; }
	@tail -1 $(ECO2_PNR)/gds.log

# Bench, planted faults and the four-state reset of revision 2.1
include eco2/bench.mk
