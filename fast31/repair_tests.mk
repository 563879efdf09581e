# Repair runs of the 3.1 bench, which fast31/design.json does not list: each must end BENCH PASS on the 3.1 copy,
# and each must fail for its own reason on release 3.0's RTL under the same bench

FAST31_REPAIR_TESTS := overrun_records reset_after_decision apply_on_decision
FAST31_REPAIR := $(FAST31_BUILD)/repair_tests
FAST31_REPAIR_OLD := $(FAST31_BUILD)/repair_tests_old

# Failure messages of each run on release 3.0, every one of which must be in its log
FAST31_REPAIR_REASONS_overrun_records := FRAMES_STARTED counts [0-9]+ frame starts for 11 accepted markers
FAST31_REPAIR_REASONS_reset_after_decision := is not counted as aborted with no channel|record [0-9]+ after the cut: [0-9]+ of 512 words differ
FAST31_REPAIR_REASONS_apply_on_decision := the first frame with the new configuration \(record [0-9]+\) did not prime

# $(call repair_runs,copy folder,work folder): the steady case from the copy's model, the bench list, and one
# log a run, with its wall time
define repair_runs
	@mkdir -p $(2)
	@python3 $(1)/tests/repair/make_steady_case.py --out $(2)/steady --jobs $(THREADS) > $(2)/steady.log 2>&1 \
	  || { cat $(2)/steady.log; exit 1; }
	@$(call lp_bench_list,$(1),$(2)/bench.f)
	@for test in $(FAST31_REPAIR_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(call simulate,$(2)/bench.f,rivulet_das_tb,$(2)/$$test.log,+test=$$test +period_ns=$(FAST31_PERIOD) +repair_data=$(2)/steady); \
	  echo $$? > $(2)/$$test.rc; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' > $(2)/$$test.seconds; \
	done
endef

.PHONY: fast31-repair-tests fast31-repair-tests-old

fast31-repair-tests: fast31-sources
	$(call repair_runs,$(FAST31_SRC),$(FAST31_REPAIR))
	@status=0; for test in $(FAST31_REPAIR_TESTS); do \
	  log=$(FAST31_REPAIR)/$$test.log; rc=$$(cat $(FAST31_REPAIR)/$$test.rc); \
	  printf '%-22s exit %d, %5s s: %s\n' $$test $$rc $$(cat $(FAST31_REPAIR)/$$test.seconds) "$$(tail -n 1 $$log)"; \
	  [ $$rc -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS' || { grep -m 5 ' FAIL ' $$log; status=1; }; \
	done; exit $$status

# Release 3.0's copy with the bench patch alone
fast31-repair-tests-old: fast-sources
	@rm -rf $(FAST31_REPAIR_OLD) && mkdir -p $(FAST31_REPAIR_OLD)/src
	@cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model $(FAST_SRC)/tests $(FAST31_REPAIR_OLD)/src/
	@patch -p1 -s -d $(FAST31_REPAIR_OLD)/src --no-backup-if-mismatch < fast31/tb.patch
	@sed 's|^$(FAST_SRC)/|$(FAST31_REPAIR_OLD)/src/|' $(FAST_SRC)/files.f > $(FAST31_REPAIR_OLD)/src/files.f
	$(call repair_runs,$(FAST31_REPAIR_OLD)/src,$(FAST31_REPAIR_OLD))
	@status=0; $(foreach test,$(FAST31_REPAIR_TESTS),\
	  log=$(FAST31_REPAIR_OLD)/$(test).log; rc=$$(cat $(FAST31_REPAIR_OLD)/$(test).rc); \
	  missing=$$(printf '%s\n' '$(FAST31_REPAIR_REASONS_$(test))' | tr '|' '\n' \
	    | while read -r reason; do grep -Eq "FAIL $(test): .*$$reason" $$log || echo "$$reason"; done | paste -sd ';'); \
	  if [ $$rc -ne 0 ] && ! tail -n 1 $$log | grep -q '^BENCH PASS' && [ -z "$$missing" ]; then \
	    printf '%-22s fails for its reason on 3.0 (%s s): %s\n' $(test) $$(cat $(FAST31_REPAIR_OLD)/$(test).seconds) \
	      "$$(grep -E -m 1 'FAIL $(test): ' $$log | sed 's/^.*FAIL //')"; \
	  else \
	    printf '%-22s does not fail for its reason on 3.0 (exit %d, %s), missing: %s\n' $(test) $$rc \
	      "$$(tail -n 1 $$log)" "$$missing"; status=1; \
	  fi;) exit $$status
