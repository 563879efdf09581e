# Revision 2.1 bench targets

# Planted faults of revision 2.1, each on its own copy of the 2.1 sources, through the top-level runs apb_map
# and stop and the APB unit bench. FAULTS may list fault numbers to run only those.
.PHONY: eco2-faults
eco2-faults: eco2-sources
	@REVISION=eco2 SIMULATE="$(SIM_COMMAND)" SIM_MODELS="$(SRAM_MODELS)" BUILD=$(BUILD) bash tests/eco_faults/run.sh $(FAULTS)

# Four-state power-on of the 2.1 RTL, for continuous integration
.PHONY: eco2-reset-sim
eco2-reset-sim: eco2-synth
	$(ECO2_MAKE) reset-sim RESET_TESTS=$(ECO2_SRC)/tests/reset
