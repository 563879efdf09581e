# Equivalence of release 3.2's final routed netlist with its RTL copy, scan enable held low, and the planted
# fault of release 3.1's proof on the same netlist

.PHONY: fast32-equivalence fast32-equivalence-fault

fast32-equivalence: $(FAST32_PNR)/final.v
	$(call netlist_equivalence,$(FAST32_SRC)/files.f,$<,$(FAST32_BUILD)/synth/stages,$(FAST32_BUILD)/equivalence,0)

fast32-equivalence-fault: $(FAST32_PNR)/final.v
	@mkdir -p $(FAST32_BUILD)/equivalence_fault
	python3 tests/equivalence/plant_inverter.py $< $(FAST32_BUILD)/equivalence_fault/final.v '$(EQ_FAULT_REGISTER)' D
	$(call netlist_equivalence,$(FAST32_SRC)/files.f,$(FAST32_BUILD)/equivalence_fault/final.v,$(FAST32_BUILD)/synth/stages,$(FAST32_BUILD)/equivalence_fault/proof,1,$(EQ_FAULT_POINT))
