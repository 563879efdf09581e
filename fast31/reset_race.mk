# Gate-level reset race check of the capture unit and the output stage (tests/reset_race/README.rst)

RESET_RACE := $(FAST31_BUILD)/reset_race
RESET_RACE_OLD := $(FAST31_BUILD)/reset_race_old
RESET_RACE_CELLS := $(KIT_LIBS)/sg13g2_stdcell/verilog
RESET_RACE_LIMIT := 120

# Units: top, RTL of the copy, registers that the bench reads, and the models around the netlist
reset_race_top_capture := adc_capture
reset_race_rtl_capture := rtl/lib/sync2.sv rtl/adc_capture.sv
reset_race_registers_capture := wr_ptr:11
reset_race_models_capture :=
reset_race_top_output := axis_tx
reset_race_rtl_output := rtl/lib/sync2.sv rtl/lib/clock_gate.sv rtl/axis_tx.sv
reset_race_registers_output := word_count:9 read_binary:10
reset_race_models_output = $(1)/rtl/lib/ram_2p_512x32.sv $(SRAM_MODELS)

# $(call reset_race_unit,copy folder,work folder,unit[,plusargs]): synthesis of the unit alone, then its sweep
define reset_race_unit
	@rm -rf $(2)/$(3) && mkdir -p $(2)/$(3)
	@printf '$(1)/%s\n' $(reset_race_rtl_$(3)) > $(2)/$(3)/rtl.f
	@$(call synthesize,$(reset_race_top_$(3)),$(2)/$(3)/rtl.f,tests/reset_race/unit.sdc,$(2)/$(3))
	@python3 tests/reset_race/delay_cells.py --kit $(RESET_RACE_CELLS)/sg13g2_stdcell.v --out $(2)/$(3)/cells.v \
	  $(2)/$(3)/$(reset_race_top_$(3)).v
	@python3 tests/reset_race/register_probes.py --out $(2)/$(3)/probes.svh $(2)/$(3)/$(reset_race_top_$(3)).v \
	  $(reset_race_registers_$(3))
	@printf '%s\n' -DFUNCTIONAL $(RESET_RACE_CELLS)/sg13g2_udp.v $(2)/$(3)/cells.v $(2)/$(3)/$(reset_race_top_$(3)).v \
	  $(call reset_race_models_$(3),$(1)) $(2)/$(3)/probes.svh tests/reset_race/$(3)_race_tb.sv > $(2)/$(3)/sim.f
	@timeout $(RESET_RACE_LIMIT) $(call simulate_netlist,$(2)/$(3)/sim.f,$(3)_race_tb,$(2)/$(3)/sim.log,$(4)) \
	  || { tail -n 20 $(2)/$(3)/sim.log; echo "reset race: the $(3) bench did not run to its end"; exit 1; }
endef

.PHONY: fast31-reset-race fast31-reset-race-old

# Release 3.1: every point must pass
fast31-reset-race: fast31-sources
	$(call reset_race_unit,$(FAST31_SRC),$(RESET_RACE),capture)
	$(call reset_race_unit,$(FAST31_SRC),$(RESET_RACE),output)
	@python3 tests/reset_race/verdict.py --expect pass $(RESET_RACE)/capture/sim.log $(RESET_RACE)/output/sim.log

# Release 3.0 as the planted fault: passes only when both units fail, and only for reasons the race gives
fast31-reset-race-old: fast-sources
	$(call reset_race_unit,$(FAST_SRC),$(RESET_RACE_OLD),capture)
	$(call reset_race_unit,$(FAST_SRC),$(RESET_RACE_OLD),output)
	@python3 tests/reset_race/verdict.py --expect race $(RESET_RACE_OLD)/capture/sim.log $(RESET_RACE_OLD)/output/sim.log
