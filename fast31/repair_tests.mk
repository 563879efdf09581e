# Repair runs of the 3.1 bench: each must end BENCH PASS on the 3.1 copy, and each must fail for its own reason
# on release 3.0's RTL under the same bench. fast31/design.json signs them off as the second part of three of
# its runs (+repair=NAME), which the simulator runs here too, since fast31-bench passes +test alone.

FAST31_REPAIR_TESTS := overrun_records reset_after_decision apply_on_decision
FAST31_REPAIR := $(FAST31_BUILD)/repair_tests
FAST31_REPAIR_OLD := $(FAST31_BUILD)/repair_tests_old
FAST31_REPAIR_CASE := tests/cases/repair

# Runs of fast31/design.json that go on into a repair run, as RUN:REPAIR
FAST31_SIGNED_REPAIRS := $(shell python3 -c 'import json; print(" ".join(p.replace("+test=", "").replace(" +repair=", ":") \
  for p in json.load(open("fast31/design.json"))["bench"]["plusargs"] if "+repair=" in p))')

# Failure messages of each run on release 3.0, every one of which must be in its log
FAST31_REPAIR_REASONS_overrun_records := FRAMES_STARTED counts [0-9]+ frame starts for 11 accepted markers
FAST31_REPAIR_REASONS_reset_after_decision := is not counted as aborted with no channel|record [0-9]+ after the cut: [0-9]+ of 512 words differ
FAST31_REPAIR_REASONS_apply_on_decision := the first frame with the new configuration \(record [0-9]+\) did not prime

# $(call repair_runs,copy folder,work folder,runs[,period]): the bench list, and one log a run (RUN or
# RUN:REPAIR), with its wall time, at the 3.1 period unless another is given. The steady case is read from
# $(FAST31_REPAIR_CASE), the bench's default.
define repair_runs
	@mkdir -p $(2)
	@$(call lp_bench_list,$(1),$(2)/bench.f)
	@for run in $(3); do \
	  name=$$(echo $$run | tr ':' '.'); plusargs="+test=$${run%%:*}"; \
	  case $$run in *:*) plusargs="$$plusargs +repair=$${run#*:}";; esac; \
	  start=$$(date +%s.%N); \
	  $(call simulate,$(2)/bench.f,rivulet_das_tb,$(2)/$$name.log,$$plusargs +period_ns=$(or $(4),$(FAST31_PERIOD))); \
	  echo $$? > $(2)/$$name.rc; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' > $(2)/$$name.seconds; \
	done
endef

# $(call repair_verdict,work folder,runs): each run's line, and a failure unless every run ended BENCH PASS
define repair_verdict
	@status=0; for run in $(2); do \
	  name=$$(echo $$run | tr ':' '.'); log=$(1)/$$name.log; rc=$$(cat $(1)/$$name.rc); \
	  printf '%-36s exit %d, %5s s: %s\n' $$name $$rc $$(cat $(1)/$$name.seconds) "$$(tail -n 1 $$log)"; \
	  [ $$rc -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS' || { grep -m 5 ' FAIL ' $$log; status=1; }; \
	done; exit $$status
endef

.PHONY: fast31-repair-tests fast31-repair-tests-old fast31-repair-cases-check fast31-repair-cases-check-test

fast31-repair-tests: fast31-sources
	$(call repair_runs,$(FAST31_SRC),$(FAST31_REPAIR),$(FAST31_REPAIR_TESTS) $(FAST31_SIGNED_REPAIRS))
	$(call repair_verdict,$(FAST31_REPAIR),$(FAST31_REPAIR_TESTS) $(FAST31_SIGNED_REPAIRS))

# Release 3.0's copy with the bench patch alone
fast31-repair-tests-old: fast-sources
	@rm -rf $(FAST31_REPAIR_OLD) && mkdir -p $(FAST31_REPAIR_OLD)/src
	@cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model $(FAST_SRC)/tests $(FAST31_REPAIR_OLD)/src/
	@patch -p1 -s -d $(FAST31_REPAIR_OLD)/src --no-backup-if-mismatch < fast31/tb.patch
	@sed 's|^$(FAST_SRC)/|$(FAST31_REPAIR_OLD)/src/|' $(FAST_SRC)/files.f > $(FAST31_REPAIR_OLD)/src/files.f
	$(call repair_runs,$(FAST31_REPAIR_OLD)/src,$(FAST31_REPAIR_OLD),$(FAST31_REPAIR_TESTS))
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

# The committed steady case against its generator's output from the 3.1 copy's model
fast31-repair-cases-check: fast31-sources
	python3 $(FAST31_REPAIR_CASE)/make_steady_case.py --check --model $(FAST31_SRC)/model --jobs $(THREADS)

# The same check on a copy of the case with one gauge value changed, which it must fail on that file alone
FAST31_REPAIR_CASE_FAULT := $(FAST31_BUILD)/repair_case_fault

fast31-repair-cases-check-test: fast31-sources
	@rm -rf $(FAST31_REPAIR_CASE_FAULT) && mkdir -p $(FAST31_REPAIR_CASE_FAULT)
	@cp $(FAST31_REPAIR_CASE)/*.hex $(FAST31_REPAIR_CASE_FAULT)/
	@awk 'NR == 5000 { $$0 = ($$0 == "0000") ? "0001" : "0000" } { print }' $(FAST31_REPAIR_CASE)/steady_gauge_k36_g8.hex \
	  > $(FAST31_REPAIR_CASE_FAULT)/steady_gauge_k36_g8.hex
	@if python3 $(FAST31_REPAIR_CASE)/make_steady_case.py --check --out $(FAST31_REPAIR_CASE_FAULT) \
	    --model $(FAST31_SRC)/model --jobs $(THREADS) > $(FAST31_REPAIR_CASE_FAULT)/check.log 2>&1; then \
	  echo "fast31-repair-cases-check-test: the check passed a case with a changed value"; exit 1; fi
	@grep -q '^differs: .*/steady_gauge_k36_g8.hex$$' $(FAST31_REPAIR_CASE_FAULT)/check.log \
	  && grep -q '^1 files differ$$' $(FAST31_REPAIR_CASE_FAULT)/check.log \
	  || { cat $(FAST31_REPAIR_CASE_FAULT)/check.log; echo "fast31-repair-cases-check-test: not failed on the changed file alone"; exit 1; }
	@echo "fast31-repair-cases-check-test: the check fails on the changed value of steady_gauge_k36_g8.hex, as it must"
