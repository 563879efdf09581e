# Port reset run of the 3.2 bench: port_in_reset, and every run of fast32/design.json that goes on into a
# repair run, must end BENCH PASS on the 3.2 copy, and port_in_reset must fail in each of its three cases for
# its own reasons on release 3.1's RTL under the same bench.

FAST32_PORT_TESTS := port_in_reset
FAST32_PORT := $(FAST32_BUILD)/port_tests
FAST32_PORT_OLD := $(FAST32_BUILD)/port_tests_old

# Runs of fast32/design.json that go on into a repair run, as RUN:REPAIR
FAST32_SIGNED_REPAIRS := $(shell python3 -c 'import json; print(" ".join(p.replace("+test=", "").replace(" +repair=", ":") \
  for p in json.load(open("fast32/design.json"))["bench"]["plusargs"] if "+repair=" in p))')

# Failure messages of port_in_reset on release 3.1, a list for each case, every one of which must be in its log
FAST32_PORT_CASES := stop out_rst core_rst
FAST32_PORT_REASONS_stop := axis_tvalid high [0-9]+ ns into a clk_out stop with STATUS showing the output domain in reset|word 0x[0-9a-f]{8} taken on clk_out edge 1 after the clk_out restart
FAST32_PORT_REASONS_out_rst := axis_tvalid high on clk_out edge 1 after CTRL\.OUT_RST,
FAST32_PORT_REASONS_core_rst := axis_tvalid high on clk_out edge 1 after CTRL\.CORE_RST,

.PHONY: fast32-port-tests fast32-port-tests-old

fast32-port-tests: fast32-sources
	$(call repair_runs,$(FAST32_SRC),$(FAST32_PORT),$(FAST32_PORT_TESTS) $(FAST32_SIGNED_REPAIRS),$(FAST32_PERIOD))
	$(call repair_verdict,$(FAST32_PORT),$(FAST32_PORT_TESTS) $(FAST32_SIGNED_REPAIRS))

# Release 3.1's copy with the 3.2 bench patch alone
fast32-port-tests-old: fast31-sources
	@rm -rf $(FAST32_PORT_OLD) && mkdir -p $(FAST32_PORT_OLD)/src
	@cp -r $(FAST31_SRC)/rtl $(FAST31_SRC)/tb $(FAST31_SRC)/model $(FAST31_SRC)/tests $(FAST32_PORT_OLD)/src/
	@patch -p1 -s -d $(FAST32_PORT_OLD)/src --no-backup-if-mismatch < fast32/tb.patch
	@sed 's|^$(FAST31_SRC)/|$(FAST32_PORT_OLD)/src/|' $(FAST31_SRC)/files.f > $(FAST32_PORT_OLD)/src/files.f
	$(call repair_runs,$(FAST32_PORT_OLD)/src,$(FAST32_PORT_OLD),$(FAST32_PORT_TESTS),$(FAST32_PERIOD))
	@log=$(FAST32_PORT_OLD)/port_in_reset.log; rc=$$(cat $(FAST32_PORT_OLD)/port_in_reset.rc); \
	if [ $$rc -eq 0 ] || tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	  printf 'port_in_reset does not fail on 3.1 (exit %d, %s)\n' $$rc "$$(tail -n 1 $$log)"; exit 1; fi; \
	status=0; $(foreach case,$(FAST32_PORT_CASES),\
	  missing=$$(printf '%s\n' '$(FAST32_PORT_REASONS_$(case))' | tr '|' '\n' \
	    | while read -r reason; do grep -Eq "FAIL port_in_reset: .*$$reason" $$log || echo "$$reason"; done | paste -sd ';'); \
	  if [ -z "$$missing" ]; then \
	    printf 'port_in_reset %-9s fails for its reason on 3.1 (%s s): %s\n' $(case) $$(cat $(FAST32_PORT_OLD)/port_in_reset.seconds) \
	      "$$(grep -E -m 1 'FAIL port_in_reset: .*($(FAST32_PORT_REASONS_$(case)))' $$log | sed 's/^.*FAIL //')"; \
	  else \
	    printf 'port_in_reset %-9s does not fail for its reason on 3.1, missing: %s\n' $(case) "$$missing"; status=1; \
	  fi;) exit $$status
