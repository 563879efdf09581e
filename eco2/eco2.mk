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
	$(SUBMAKE) --no-print-directory synth BUILD=$(ECO2_BUILD) RTL_LIST=$(ECO2_SRC)/files.f

# The patch: changed register inputs rebuilt from their old nets and existing ones, and the new registers, found
# between release 2.0's synthesis and the patched one
ECO2_PNR := $(ECO2_BUILD)/pnr
ECO2_ENV = $(TREE_ENV) ECO2_DIR=$(abspath $(ECO2_BUILD)) ECO2_START=$(abspath $(COMPACT_PNR))

# Release 2.0's layout comes from its own make rules, so its files are reached through compact-gds
$(COMPACT_PNR)/final.odb $(COMPACT_PNR)/final.def $(COMPACT_PNR)/final.gds $(COMPACT_PNR)/final.spef \
  $(COMPACT_PNR)/pdn.odb $(COMPACT_BUILD)/synth/$(DESIGN).v: | compact-gds ;
$(ECO2_PNR)/eco2_patch.tcl: compact-gds eco2-synth flow/eco2_patch.py flow/eco_patch.py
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

# The own checks on the ECO layout, with the block's targets pointed at the ECO build and the derivative's level
# settings. Its databases are made by the ECO stages above, never by the block's stage rules, which -o keeps
# from running there.
.PHONY: eco2-checks eco2-spares eco2-spares-test eco2-masks eco2-masks-test eco2-mask-nets eco2-mask-nets-test eco2-views \
  eco2-signoff eco2-equivalence eco2-image
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) FLOW_LEVEL=$(COMPACT) -o $(ECO2_PNR)/final.odb \
  -o $(ECO2_PNR)/final.def -o $(ECO2_PNR)/final.gds -o $(ECO2_PNR)/final.v -o $(ECO2_PNR)/final.spef -o $(ECO2_NETLIST)
ECO2_SPARES = python3 scripts/check_spares.py $(1) $(ECO2_PNR)/scan_chains.rpt --edits $(ECO2_PNR)/eco2_edits.csv \
  --flags $(ECO2_PNR)/spare_flags.txt
eco2-checks: $(ECO2_PNR)/final.gds eco2-synth
	@failed=; \
	$(call step,clock_report,$(ECO2_MAKE) clock_report); \
	$(call step,used-spares,grep -o '^spare_[0-9]*_flop_[0-9]*' $(ECO2_PNR)/eco2_edits.csv | sort -u > $(ECO2_BUILD)/used_flops.txt); \
	$(call step,scan-sim,$(ECO2_MAKE) scan-sim SCAN_NETLIST=$(ECO2_PNR)/final.v \
	  SCAN_PLUSARGS=+used_spares=$(ECO2_BUILD)/used_flops.txt); \
	$(call step,reset-sim,$(ECO2_MAKE) reset-sim RESET_TESTS=$(ECO2_SRC)/tests/reset); \
	$(call step,antenna-strict,$(ECO2_MAKE) antenna-strict); \
	$(call step,check_floorplan,$(ECO2_MAKE) check_floorplan CHECK_START=$(abspath $(COMPACT_PNR)/pdn.odb) CHECK_PLACED= \
	  CHECK_ROUTED=$(ECO2_PNR)/final.odb); \
	$(call step,check_pin_plan,python3 scripts/check_pin_plan.py flow/compact_pins.csv $(ECO2_PNR)/final.def); \
	$(call step,eco2-spares,$(SUBMAKE) --no-print-directory eco2-spares); \
	$(call step,eco2-masks,$(SUBMAKE) --no-print-directory eco2-masks); \
	$(steps_end)

# Used spares connected as the edit list gives, every other spare tied and do-not-touch
eco2-spares: $(ECO2_PNR)/final.def
	$(call ECO2_SPARES,$(ECO2_PNR)/final.def)

# The spare check on a copy of the ECO's DEF with an unused spare's input moved from its tie net onto a net of the
# patch, a connection that the edit list does not give, which it must fail on
ECO2_SPARES_TEST := $(ECO2_BUILD)/spares_test
ECO2_UNLISTED_CELL := spare_0_inv_0
ECO2_UNLISTED_NET := eco2_net_0
eco2-spares-test: $(ECO2_PNR)/final.def
	@mkdir -p $(ECO2_SPARES_TEST)
	sed -e 's/ ( $(ECO2_UNLISTED_CELL) A )//' -e 's/^\(    - $(ECO2_UNLISTED_NET) \)/\1( $(ECO2_UNLISTED_CELL) A ) /' \
	  $(ECO2_PNR)/final.def > $(ECO2_SPARES_TEST)/unlisted.def
	@if [ $$(grep -c '( $(ECO2_UNLISTED_CELL) A )' $(ECO2_SPARES_TEST)/unlisted.def) -ne 1 ] \
	    || ! grep -q '^    - $(ECO2_UNLISTED_NET) ( $(ECO2_UNLISTED_CELL) A )' $(ECO2_SPARES_TEST)/unlisted.def; then \
	  echo "eco2-spares-test: $(ECO2_UNLISTED_CELL)/A was not moved onto $(ECO2_UNLISTED_NET) in the copy"; exit 1; fi
	@if $(call ECO2_SPARES,$(ECO2_SPARES_TEST)/unlisted.def) > $(ECO2_SPARES_TEST)/unlisted.log; then \
	  cat $(ECO2_SPARES_TEST)/unlisted.log; echo "eco2-spares-test: the unlisted connection passed"; exit 1; fi
	@cat $(ECO2_SPARES_TEST)/unlisted.log
	@grep -q '^FAIL $(ECO2_UNLISTED_CELL)/A is on net $(ECO2_UNLISTED_NET), not a spare_\* net, and the edit list does not give it' \
	  $(ECO2_SPARES_TEST)/unlisted.log || { echo "eco2-spares-test: the unlisted connection is not what failed"; exit 1; }
	@echo "eco2-spares-test: the ECO's spares pass, and $(ECO2_UNLISTED_CELL)/A on $(ECO2_UNLISTED_NET) fails"

# Mask layers whose shapes differ from release 2.0's GDS; a base layer among them fails
eco2-masks: $(ECO2_PNR)/final.gds compact-gds
	@mkdir -p $(ECO2_BUILD)/reports
	python3 scripts/mask_count.py $(COMPACT_PNR)/final.gds $(ECO2_PNR)/final.gds --report $(ECO2_BUILD)/reports/mask_count.rpt

# The mask count on release 2.0's GDS against itself (no layer) and against a copy with one box added on Metal3
# and one standard cell moved a site (one placement gone and one new), which it must count with Metal3 and fail on
# for the base layers
ECO2_MASKS_TEST := $(ECO2_BUILD)/masks_test
eco2-masks-test: compact-gds
	@mkdir -p $(ECO2_MASKS_TEST)
	python3 scripts/mask_count.py $(COMPACT_PNR)/final.gds $(COMPACT_PNR)/final.gds | tail -n 1 | tee $(ECO2_MASKS_TEST)/same.log
	@grep -q '^mask_count: 0 mask layers differ (none), 0 top-cell instances differ$$' $(ECO2_MASKS_TEST)/same.log \
	  || { echo "eco2-masks-test: the GDS against itself was not counted as equal"; exit 1; }
	python3 tests/masks/plant_change.py $(COMPACT_PNR)/final.gds $(ECO2_MASKS_TEST)/planted.gds
	@if python3 scripts/mask_count.py $(COMPACT_PNR)/final.gds $(ECO2_MASKS_TEST)/planted.gds > $(ECO2_MASKS_TEST)/planted.log; then \
	  cat $(ECO2_MASKS_TEST)/planted.log; echo "eco2-masks-test: a moved standard cell passed"; exit 1; fi
	@cat $(ECO2_MASKS_TEST)/planted.log
	@grep -q '^mask_count: [0-9]* mask layers differ (.*Metal3.*), 2 top-cell instances differ; base layers among them: ' \
	  $(ECO2_MASKS_TEST)/planted.log || { echo "eco2-masks-test: the planted changes were not counted"; exit 1; }
	@echo "eco2-masks-test: the same GDS counts no layer, and the planted box and moved cell are counted"

# Nets whose wires differ from release 2.0's on each mask layer, their layers against the mask count's, and the
# layers that a stage cutting only the branches to freed pins would change, estimated from the two DEFs. The
# layouts can be taken from another build with ECO2_MASK_BASE and ECO2_MASK_ECO.
ECO2_MASK_BASE ?= $(COMPACT_PNR)
ECO2_MASK_ECO ?= $(ECO2_PNR)
ECO2_MASK_NETS = python3 scripts/mask_nets.py $(1) $(2) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --edits $(ECO2_MASK_ECO)/eco2_edits.csv \
  --touched $(ECO2_MASK_ECO)/touched_nets.txt --gds-report $(3)
eco2-mask-nets: $(ECO2_MASK_BASE)/final.gds $(ECO2_MASK_ECO)/final.gds $(ECO2_MASK_BASE)/final.def \
  $(ECO2_MASK_ECO)/final.def
	@mkdir -p $(ECO2_BUILD)/reports
	python3 scripts/mask_count.py $(ECO2_MASK_BASE)/final.gds $(ECO2_MASK_ECO)/final.gds \
	  --report $(ECO2_BUILD)/reports/mask_count.rpt > /dev/null
	$(call ECO2_MASK_NETS,$(ECO2_MASK_BASE)/final.def,$(ECO2_MASK_ECO)/final.def,$(ECO2_BUILD)/reports/mask_count.rpt) \
	  --report $(ECO2_BUILD)/reports/mask_nets.rpt

# The net listing on a copy of the ECO's DEF without its NETS section, and on a copy of the mask count without
# Metal5, which it must both fail on
ECO2_MASK_NETS_TEST := $(ECO2_BUILD)/mask_nets_test
eco2-mask-nets-test: eco2-mask-nets
	@mkdir -p $(ECO2_MASK_NETS_TEST)
	sed '/^NETS /,/^END NETS/d' $(ECO2_MASK_ECO)/final.def > $(ECO2_MASK_NETS_TEST)/no_nets.def
	@if $(call ECO2_MASK_NETS,$(ECO2_MASK_BASE)/final.def,$(ECO2_MASK_NETS_TEST)/no_nets.def,\
	    $(ECO2_BUILD)/reports/mask_count.rpt) > $(ECO2_MASK_NETS_TEST)/no_nets.log 2>&1; then \
	  cat $(ECO2_MASK_NETS_TEST)/no_nets.log; echo "eco2-mask-nets-test: a DEF without nets passed"; exit 1; fi
	@cat $(ECO2_MASK_NETS_TEST)/no_nets.log
	@grep -q '^mask_nets: .*no_nets.def has no NETS section$$' $(ECO2_MASK_NETS_TEST)/no_nets.log \
	  || { echo "eco2-mask-nets-test: the DEF without nets is not what failed"; exit 1; }
	grep -v '^Metal5 ' $(ECO2_BUILD)/reports/mask_count.rpt > $(ECO2_MASK_NETS_TEST)/no_metal5.rpt
	@if $(call ECO2_MASK_NETS,$(ECO2_MASK_BASE)/final.def,$(ECO2_MASK_ECO)/final.def,\
	    $(ECO2_MASK_NETS_TEST)/no_metal5.rpt) > $(ECO2_MASK_NETS_TEST)/no_metal5.log 2>&1; then \
	  tail -n 3 $(ECO2_MASK_NETS_TEST)/no_metal5.log; echo "eco2-mask-nets-test: a count without Metal5 passed"; exit 1; fi
	@tail -n 1 $(ECO2_MASK_NETS_TEST)/no_metal5.log
	@grep -q '^FAIL layers differ between the DEF nets (.*Metal5) and the GDS count (.*Via4)$$' \
	  $(ECO2_MASK_NETS_TEST)/no_metal5.log || { echo "eco2-mask-nets-test: the missing Metal5 is not what failed"; exit 1; }
	@echo "eco2-mask-nets-test: a DEF without nets and a count without Metal5 fail"

# Hand-off views, with the pin plan and the spare table, which marks the spares that the ECO uses
ECO2_SPARE_TABLE := $(ECO2_BUILD)/views/$(DESIGN)_spares.csv
eco2-views: $(ECO2_PNR)/final.gds
	rm -f $(foreach view,v spef gds,$(ECO2_BUILD)/views/$(DESIGN).$(view))
	$(ECO2_MAKE) views PIN_TABLE_SECTION=compact
	python3 scripts/check_pin_plan.py flow/compact_pins.csv $(ECO2_BUILD)/views/$(DESIGN).lef
	$(call ECO2_SPARES,$(ECO2_PNR)/final.def) --table $(ECO2_SPARE_TABLE)
	python3 scripts/spare_table.py $(ECO2_SPARE_TABLE) doc/integration.rst --check

eco2-spare-table: $(ECO2_PNR)/final.def
	@mkdir -p $(dir $(ECO2_SPARE_TABLE))
	$(call ECO2_SPARES,$(ECO2_PNR)/final.def) --table $(ECO2_SPARE_TABLE)
	python3 scripts/spare_table.py $(ECO2_SPARE_TABLE) doc/integration.rst

# The ECO netlist against the patched RTL, scan enable held low
eco2-equivalence: $(ECO2_PNR)/final.v eco2-synth
	$(ECO2_MAKE) equivalence EQ_NETLIST=$(ECO2_PNR)/final.v

# Sign-off of revision 2.1, after the derivative's in make signoff
eco2-signoff: $(ECO2_PNR)/final.gds eco2-synth
	@failed=; \
	$(call step,signoff-2.1,signoff run signoff/rivulet_das-compact-eco2.toml -j 4 $(SIGNOFF_FLAGS) --out $(ECO2_BUILD)/signoff_full); \
	$(call step,eco2-checks,$(SUBMAKE) eco2-checks); \
	$(call step,eco2-views,$(SUBMAKE) eco2-views); \
	$(call step,eco2-spares-test,$(SUBMAKE) eco2-spares-test); \
	$(call step,eco2-masks-test,$(SUBMAKE) eco2-masks-test); \
	$(steps_end)

# Picture of the ECO layout with the used spares and the rerouted nets marked
ECO2_WINDOW ?= 560 880 1040 1200
eco2-image: $(ECO2_PNR)/final.def
	@mkdir -p $(ECO2_BUILD)/reports
	cut -d , -f 1 $(ECO2_PNR)/eco2_edits.csv | sort -u > $(ECO2_BUILD)/used_spares.txt
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(ECO2_PNR)/final.def \
	  | grep -vxF -f $(ECO2_BUILD)/used_spares.txt > $(ECO2_BUILD)/base_cells.txt
	python3 scripts/eco_image.py $(ECO2_PNR)/final.def $(ECO2_BUILD)/base_cells.txt $(ECO2_BUILD)/reports/eco2.png 900 \
	  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) --wires $(ECO2_PNR)/touched_nets.txt
	python3 scripts/eco_image.py $(ECO2_PNR)/final.def $(ECO2_BUILD)/base_cells.txt $(ECO2_BUILD)/reports/eco2_zoom.png 900 \
	  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) --wires $(ECO2_PNR)/touched_nets.txt \
	  --window $(ECO2_WINDOW)

# Bench, planted faults and the four-state reset of revision 2.1
include eco2/bench.mk
