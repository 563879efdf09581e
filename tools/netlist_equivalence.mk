# Equivalence of a level's routed netlist with its RTL copy, by eqcheck, with the verdict kept

# $(call netlist_equivalence,rtl file list,netlist,synthesis stages,work folder,exit status that passes[,point])
# The run of tools.mk's equivalence macro, with the level's own synthesis stages as hints. The checker's exit status
# (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or failed) and its wall seconds are kept in the work
# folder, and the recipe passes only on the named status: 0 for a proof, 1 for a planted fault, whose compare point
# must then be among the differences. No answer within budget_wall_s is status 2, and timeout's 124 a minute later
# catches a run that overstays it. The macro stands apart from tools.mk because every synthesis and layout stamp
# reads that file.
define netlist_equivalence
	@test -s $(2) || { echo "netlist_equivalence: no netlist $(2)"; exit 1; }
	rm -rf $(4) && mkdir -p $(4)/in
	gatesyn ref --top $(DESIGN) --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(4)/in/ref.v --findings $(4)/in/ref.findings $$(cat $(1)) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(2) $(4)/in/net.v scan_out
	cp -r $(3) $(4)/in/stages
	{ printf "input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']\n"; \
	  printf "verilog_design1_top: '$(DESIGN)'\nverilog_design2_top: '$(DESIGN)'\n"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(CELL_LIB) $(SRAM_LIBS) | sed 's/, $$//')"; \
	  cat tools/eqcheck.yaml; } > $(4)/job.yaml
	@wall=$$(( $$(sed -n 's/^budget_wall_s: *//p' tools/eqcheck.yaml) + 60 )); \
	  cd $$(realpath $(4)) && start=$$(date +%s) && { timeout $$wall eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  echo $$status > exit_status; echo $$(( $$(date +%s) - start )) > seconds; }; \
	  grep -v 'search is at work' run.log | tail -n 3; \
	  echo "netlist_equivalence: $(2): checker exit status $$status after $$(cat seconds) s, passes on $(5)"; \
	  [ $$status -eq $(5) ] || exit 1; point='$(6)'; [ -z "$$point" ] \
	    || python3 -c 'import json, sys; sys.exit(sys.argv[2] not in [item["golden"] for item in json.load(open(sys.argv[1]))["comparison"]["differences"]])' report.json "$$point" \
	    || { echo "netlist_equivalence: no difference at $$point"; exit 1; }
endef
