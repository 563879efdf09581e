# Equivalence of a netlist with clock gates against an RTL without them: eqcheck with the gates read as enables,
# test_mode and scan_en held at 0 and the power-on resets named

# $(call gate_equivalence,golden rtl list,candidate netlist,golden synthesis stages,candidate stages,work folder)
define gate_equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --top $(DESIGN) --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  --ignore-assertions -o $(5)/in/ref.v --findings $(5)/in/ref.findings $$(cat $(1)) > $(5)/ref.log 2>&1 \
	  || { tail -20 $(5)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(2) $(5)/in/net.v scan_out
	cp -r $(3) $(5)/in/stages_golden && cp -r $(4) $(5)/in/stages_candidate
	{ printf "input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']\n"; \
	  printf "verilog_design1_top: '$(DESIGN)'\nverilog_design2_top: '$(DESIGN)'\n"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(CELL_LIB) $(SRAM_LIBS) | sed 's/, $$//')"; \
	  cat tools/eqcheck_gates.yaml; } > $(5)/job.yaml
	cd $$(realpath $(5)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -v 'search is at work' run.log | tail -n 3; exit $$status
endef
