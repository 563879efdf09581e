# Released levels rebuilt to routed DEF and GDS in BUILD, each output against the table of release 3.1's release run

RELEASE_TABLE ?= runs/release-3.1.sha256
RELEASE_GOALS := gds eco1-gds compact-gds eco2-gds lp-gds fast-gds fast31-gds
RELEASE_JOBS := 2

# $(call release_rebuild,target,build folder): the seven levels' layouts, at most two stages at once, then every
# file of the table against the build. No sign-off runs. The builds' output goes to a log in the build folder;
# a failed build still leads to the comparison, whose missing files then fail it.
release_rebuild = mkdir -p $(2)/logs; start=$$(date +%s); status=0; \
  $(SUBMAKE) --no-print-directory -j $(RELEASE_JOBS) BUILD=$(2) $(RELEASE_GOALS) > $(2)/logs/$(1).log 2>&1 \
    || { status=$$?; tail -n 20 $(2)/logs/$(1).log; echo "$(1): the level builds ended with exit status $$status"; }; \
  echo "$(1): level builds took $$(( $$(date +%s) - start )) s, log in $(2)/logs/$(1).log"; \
  python3 scripts/release_hashes.py compare $(RELEASE_TABLE) $(2) --name $(1) || status=1; \
  exit $$status

.PHONY: releases-rebuild releases-rebuild-test
releases-rebuild:
	@$(call release_rebuild,$@,$(BUILD))

# The rebuild on a copy of the build in which 2.1's routed DEF has the unused spare spare_0_inv_0 one site
# (480 units) east, so that the copy's GDS is streamed again from it. The rebuild must fail with exactly that
# DEF and that GDS differing. The comparison alone must also fail on a folder without any of the files.
RELEASE_TEST := $(BUILD)/releases_test
RELEASE_TEST_FOLDERS := synth pnr stamps $(ECO) $(COMPACT) $(ECO2) $(LP) $(FAST) $(FAST31)
RELEASE_FAULT_DEF := $(ECO2)/pnr/final.def
RELEASE_FAULT_LINES := ^2\.1 +$(ECO2)/pnr/final\.(def|gds) +differs
RELEASE_FAULT_END := ^releases-rebuild: 21 files, 19 same, 2 differ, 0 missing$$
releases-rebuild-test:
	$(SUBMAKE) --no-print-directory -j $(RELEASE_JOBS) $(RELEASE_GOALS)
	rm -rf $(RELEASE_TEST) && mkdir -p $(RELEASE_TEST)/empty
	cp -a $(addprefix $(BUILD)/,$(RELEASE_TEST_FOLDERS)) $(RELEASE_TEST)/
	awk '$$1 == "-" && $$2 == "spare_0_inv_0" && $$7 ~ /^[0-9]+$$/ { $$7 += 480 } { print }' \
	  $(BUILD)/$(RELEASE_FAULT_DEF) > $(RELEASE_TEST)/$(RELEASE_FAULT_DEF)
	@if cmp -s $(BUILD)/$(RELEASE_FAULT_DEF) $(RELEASE_TEST)/$(RELEASE_FAULT_DEF); then \
	  echo "releases-rebuild-test: spare_0_inv_0 was not moved in the copy"; exit 1; fi
	@if ( $(call release_rebuild,releases-rebuild,$(RELEASE_TEST)) ) > $(RELEASE_TEST)/rebuild.log 2>&1; then \
	  cat $(RELEASE_TEST)/rebuild.log; echo "releases-rebuild-test: the copy with the moved spare passed"; exit 1; fi
	@cat $(RELEASE_TEST)/rebuild.log
	@grep -q '$(RELEASE_FAULT_END)' $(RELEASE_TEST)/rebuild.log \
	  && [ $$(grep -cE '$(RELEASE_FAULT_LINES)' $(RELEASE_TEST)/rebuild.log) -eq 2 ] \
	  || { echo "releases-rebuild-test: the moved spare is not what failed"; exit 1; }
	@if python3 scripts/release_hashes.py compare $(RELEASE_TABLE) $(RELEASE_TEST)/empty --name releases-rebuild \
	    > $(RELEASE_TEST)/empty.log; then \
	  cat $(RELEASE_TEST)/empty.log; echo "releases-rebuild-test: a folder without the files passed"; exit 1; fi
	@tail -n 1 $(RELEASE_TEST)/empty.log
	@grep -q '^releases-rebuild: 21 files, 0 same, 0 differ, 21 missing$$' $(RELEASE_TEST)/empty.log \
	  || { echo "releases-rebuild-test: the empty folder was not failed on missing files"; exit 1; }
	rm -rf $(addprefix $(RELEASE_TEST)/,$(RELEASE_TEST_FOLDERS))
	@echo "releases-rebuild-test: the moved spare fails on 2.1's DEF and GDS alone, and a folder without the files fails"
