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

# Listed miss: the output sweep with the port checks on the 10 ps grid from 0 ps. At 20 ps the reset reaches
# axis_tvalid in the same time step as the clock edge, and the bench's receiver and the word counter's gate
# take that step's two events in different orders, so 4 of 166 points fail on word_counter_disagrees. It is
# kept as a target of its own, outside CI and the sign-off recipe, and fails until that window is closed.
FAST32_RESET_RACE_GRID := $(FAST32_BUILD)/reset_race_grid

.PHONY: fast32-reset-race-grid
fast32-reset-race-grid: fast32-sources
	$(call reset_race_unit,$(FAST32_SRC),$(FAST32_RESET_RACE_GRID),output,+port_checks)
	@python3 tests/reset_race/verdict.py --expect pass $(FAST32_RESET_RACE_GRID)/output/sim.log
