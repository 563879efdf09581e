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

# Bench, planted faults and the four-state reset of revision 2.1
include eco2/bench.mk
