# Gate-level reset race of release 3.2's capture unit and output stage, with the port checks on
# (tests/reset_race/README.rst). Offsets start 5 ps off the 10 ps grid, so that no reset event meets a clock
# event in the same time step of the 20 ps cell delays.

FAST32_RESET_RACE := $(FAST32_BUILD)/reset_race
FAST32_RESET_RACE_OLD := $(FAST32_BUILD)/reset_race_old
FAST32_RACE_ARGS := +port_checks +first_ps=5 +max_ps=395

.PHONY: fast32-reset-race fast32-reset-race-old

# Release 3.2: every point must pass
fast32-reset-race: fast32-sources
	$(call reset_race_unit,$(FAST32_SRC),$(FAST32_RESET_RACE),capture)
	$(call reset_race_unit,$(FAST32_SRC),$(FAST32_RESET_RACE),output,$(FAST32_RACE_ARGS))
	@python3 tests/reset_race/verdict.py --expect pass $(FAST32_RESET_RACE)/capture/sim.log \
	  $(FAST32_RESET_RACE)/output/sim.log

# Release 3.1's output stage as the planted fault: passes only when its points fail, and only for the late port
fast32-reset-race-old: fast31-sources
	$(call reset_race_unit,$(FAST31_SRC),$(FAST32_RESET_RACE_OLD),output,$(FAST32_RACE_ARGS))
	@python3 tests/reset_race/verdict.py --expect port $(FAST32_RESET_RACE_OLD)/output/sim.log
