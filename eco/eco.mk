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
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_SRC)/files.f
