# Functional ECO 1 on release 1.0: the patched copy of the sources, its synthesis and the ECO stage on the
# routed database of the base. The base sources stay as they are; the patches are applied to a copy.

ECO := eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(shell find rtl tb model tests/unit tests/reset tests/scan -type f))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/sources.sha

# The copy is made again whenever a patch or a base file changes in content
$(ECO_SRC)/sources.sha: FORCE
	@mkdir -p $(ECO_BUILD)
	@cat $(ECO_PATCHES) $(ECO_BASE_FILES) | sha256sum > $(ECO_BUILD)/sources.sha.new
	@if ! cmp -s $(ECO_BUILD)/sources.sha.new $@; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && cp -r rtl tb model $(ECO_SRC)/ \
	  && cp -r tests/unit tests/reset tests/scan $(ECO_SRC)/tests/ \
	  && for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch \
	      || { echo "eco-sources: $$patch does not apply"; exit 1; }; done \
	  && python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["files"]))' \
	    | sed 's|^build/$(ECO)/src/|$(ECO_SRC)/|' > $(ECO_SRC)/files.f \
	  && mv $(ECO_BUILD)/sources.sha.new $@; \
	else rm -f $(ECO_BUILD)/sources.sha.new; fi

# Synthesis of the patched copy, with the base's script and constraints
.PHONY: eco-synth
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
eco-synth: eco-sources
	$(SUBMAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_SRC)/files.f

# The patch: the functional difference of the two netlists, as edits to the routed database
ECO_PNR := $(ECO_BUILD)/pnr
ECO_UNITS := u_apb_regs. u_seg_reader. u_gauge_diff. u_unwrapper.
ECO_LIBERTY := $(CELL_LIB) $(SRAM_LIBS)
ECO_ENV = $(TREE_ENV) ECO_DIR=$(abspath $(ECO_BUILD))

$(ECO_PNR)/eco_edits.tcl: $(NETLIST) eco-synth flow/eco_patch.py
	@mkdir -p $(ECO_PNR)
	PYTHONHASHSEED=0 python3 flow/eco_patch.py $(NETLIST) $(ECO_NETLIST) --liberty $(ECO_LIBERTY) --patched-units $(ECO_UNITS) \
	  --tcl $@.new --report $(ECO_PNR)/eco_patch.rpt
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# ECO stages on the base's signed database, each saving its own
.PHONY: eco1-place eco1-route
STAMP_INPUTS_eco1_place := $(PNR)/final.odb $(ECO_PNR)/eco_edits.tcl flow/eco1.tcl $(TREE_COMMON)
STAMP_INPUTS_eco1_route := $(ECO_PNR)/eco1_groute.odb flow/eco1_route.tcl $(TREE_COMMON)
$(foreach stage,eco1_place eco1_route,$(eval $(ECO_BUILD)/stamps/$(stage).sha: $(STAMP_INPUTS_$(stage))))
$(ECO_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@cat $(STAMP_INPUTS_$*) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

eco1-place: $(ECO_PNR)/eco1_groute.odb
$(ECO_PNR)/eco1_groute.odb: $(ECO_BUILD)/stamps/eco1_place.sha
	$(ECO_ENV) $(call place_route,flow/eco1.tcl,$(ECO_PNR)/eco1_place.log)

eco1-route: $(ECO_PNR)/final.odb
$(ECO_PNR)/final.odb: $(ECO_BUILD)/stamps/eco1_route.sha
	$(ECO_ENV) $(call place_route,flow/eco1_route.tcl,$(ECO_PNR)/eco1_route.log)
$(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.spef: $(ECO_PNR)/final.odb ;

# GDS of the ECO layout, as the base's
.PHONY: eco1-gds
eco1-gds: $(ECO_PNR)/final.gds
$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_PNR)/final.def -rd gds_file=$@ -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" > $(ECO_PNR)/gds.log 2>&1 || { tail -20 $(ECO_PNR)/gds.log; exit 1; }
	@tail -1 $(ECO_PNR)/gds.log

# The own checks on the ECO layout, with the base's targets pointed at the ECO build. Its databases are made by
# the ECO stages above, never by the base's stage rules, which -o keeps from running there.
.PHONY: eco1-checks eco1-views eco1-signoff eco1-equivalence
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_PNR)/final.odb -o $(ECO_PNR)/final.def \
  -o $(ECO_PNR)/final.gds -o $(ECO_PNR)/final.v -o $(ECO_PNR)/final.spef -o $(ECO_NETLIST)
eco1-checks: $(ECO_PNR)/final.gds eco-synth
	@failed=; \
	$(call step,clock_report,$(ECO_MAKE) clock_report); \
	$(call step,scan-sim,$(ECO_MAKE) scan-sim SCAN_NETLIST=$(ECO_PNR)/final.v); \
	$(call step,reset-sim,$(ECO_MAKE) reset-sim RESET_TESTS=$(ECO_SRC)/tests/reset); \
	$(call step,antenna-strict,$(ECO_MAKE) antenna-strict); \
	$(call step,check_floorplan,$(ECO_MAKE) check_floorplan CHECK_START=$(abspath $(PNR)/pdn.odb) CHECK_PLACED= \
	  CHECK_ROUTED=$(ECO_PNR)/final.odb); \
	$(steps_end)

# The copied views are taken afresh, since -o hides the dates that would renew them
eco1-views: $(ECO_PNR)/final.gds
	rm -f $(foreach view,v spef gds,$(ECO_BUILD)/views/$(DESIGN).$(view))
	$(ECO_MAKE) views

# The ECO netlist against the patched RTL, scan enable held low
eco1-equivalence: $(ECO_PNR)/final.v eco-synth
	$(ECO_MAKE) equivalence EQ_NETLIST=$(ECO_PNR)/final.v

# Sign-off of the ECO, after the base's in make signoff
eco1-signoff: $(ECO_PNR)/final.gds eco-synth
	@failed=; \
	$(call step,signoff-1.1,signoff run signoff/rivulet_das-eco1.toml -j 4 $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff_full); \
	$(call step,eco1-checks,$(SUBMAKE) eco1-checks); \
	$(call step,eco1-views,$(SUBMAKE) eco1-views); \
	$(steps_end)

# Four-state power-on of the patched RTL, for continuous integration
.PHONY: eco1-reset-sim
eco1-reset-sim: eco-synth
	$(ECO_MAKE) reset-sim RESET_TESTS=$(ECO_SRC)/tests/reset

# Picture of the ECO layout with the cells that the base lacks in red
.PHONY: eco1-image
eco1-image: $(ECO_PNR)/final.def $(PNR)/final.def
	@mkdir -p $(ECO_BUILD)/reports
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $(PNR)/final.def > $(ECO_BUILD)/base_cells.txt
	python3 scripts/eco_image.py $(ECO_PNR)/final.def $(ECO_BUILD)/base_cells.txt $(ECO_BUILD)/reports/eco1.png 900 \
	  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

# Planted faults of revision 1.1, each on its own copy of the patched sources, through the top-level runs
# and the unit benches of the module it changes. FAULTS may list fault numbers to run only those.
.PHONY: eco1-faults
FAULTS ?=
eco1-faults: eco-sources
	@SIMULATE="$(SIM_COMMAND)" SIM_MODELS="$(SRAM_MODELS)" BUILD=$(BUILD) bash tests/eco_faults/run.sh $(FAULTS)
