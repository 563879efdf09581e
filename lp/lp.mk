# Low-power derivative (release 2.2): revision 2.1's copy with the power patches on top, laid out again from
# synthesis in release 2.0's outline, pin plan, macro places and spare plan

LP := lp
LP_BUILD := $(BUILD)/$(LP)
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))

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
	$(MAKE) --no-print-directory synth BUILD=$(LP_BUILD) RTL_LIST=$(LP_SRC)/files.f
include lp/bench.mk
