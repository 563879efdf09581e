# Equivalence of the speed grade's final routed netlists with their RTL copies, scan enable held low

include tools/netlist_equivalence.mk

.PHONY: fast31-equivalence fast31-equivalence-fault fast-equivalence-final fast-equivalence-fault

# Release 3.1
fast31-equivalence: $(FAST31_PNR)/final.v
	$(call netlist_equivalence,$(FAST31_SRC)/files.f,$<,$(FAST31_BUILD)/synth/stages,$(FAST31_BUILD)/equivalence,0)

# Release 3.0, whose make fast-equivalence proves the placed netlist
fast-equivalence-final: $(FAST_PNR)/final.v
	$(call netlist_equivalence,$(FAST_SRC)/files.f,$<,$(FAST_BUILD)/synth/stages,$(FAST_BUILD)/equivalence_final,0)

# Planted fault: a copy of the final netlist in which one register of state bank 0's address takes its input
# inverted. The target passes only when the checker finds that copy not equivalent at the macro's address pin.
EQ_FAULT_REGISTER := u_unwrapper.bank_address[0][3]
EQ_FAULT_POINT := u_unwrapper.g_bank[0].u_state.u_macro.A_ADDR[3]

fast31-equivalence-fault: $(FAST31_PNR)/final.v
	@mkdir -p $(FAST31_BUILD)/equivalence_fault
	python3 tests/equivalence/plant_inverter.py $< $(FAST31_BUILD)/equivalence_fault/final.v '$(EQ_FAULT_REGISTER)' D
	$(call netlist_equivalence,$(FAST31_SRC)/files.f,$(FAST31_BUILD)/equivalence_fault/final.v,$(FAST31_BUILD)/synth/stages,$(FAST31_BUILD)/equivalence_fault/proof,1,$(EQ_FAULT_POINT))

fast-equivalence-fault: $(FAST_PNR)/final.v
	@mkdir -p $(FAST_BUILD)/equivalence_fault
	python3 tests/equivalence/plant_inverter.py $< $(FAST_BUILD)/equivalence_fault/final.v '$(EQ_FAULT_REGISTER)' D
	$(call netlist_equivalence,$(FAST_SRC)/files.f,$(FAST_BUILD)/equivalence_fault/final.v,$(FAST_BUILD)/synth/stages,$(FAST_BUILD)/equivalence_fault/proof,1,$(EQ_FAULT_POINT))
