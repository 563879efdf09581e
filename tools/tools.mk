# Team tools behind the flow: synthesis by gatesyn, placement by laypnr, equivalence by eqcheck

THREADS := 4
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TOOL_FILES := tools/tools.mk tools/synth.tcl

# $(call synthesize,top,file list,sdc,output folder)
synthesize = THREADS=$(THREADS) /usr/bin/time -o $(4)/synth.log.time -f %e gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# $(call place_route,script,log): an OpenROAD script in the router, with its wall time kept beside the log
place_route = /usr/bin/time -o $(2).time -f '%e' laypnr -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  || { grep -v '^read ' $(2) | tail -20; exit 1; }

# $(call equivalence,rtl file list,netlist,work folder)
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its inputs one below.
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	gatesyn ref --top $(DESIGN) --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(3)/in/ref.v --findings $(3)/in/ref.findings $$(cat $(1)) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(2) $(3)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(3)/in/stages
	{ printf "input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']\n"; \
	  printf "verilog_design1_top: '$(DESIGN)'\nverilog_design2_top: '$(DESIGN)'\n"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(CELL_LIB) $(SRAM_LIBS) | sed 's/, $$//')"; \
	  cat tools/eqcheck.yaml; } > $(3)/job.yaml
	cd $$(realpath $(3)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef

# $(call simulate,file list,top,log,arguments): the simulator, four states, the bench's seed from SIM_SEED
simulate = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(THREADS) $(4) > $(3) 2>&1

# The simulator as a command for scripts, which add -f FILES, --top and the plusargs
SIM_COMMAND = poppy sim --seed $(SIM_SEED) --threads $(THREADS)

# $(call simulate_netlist,file list,top,log,arguments): as simulate, for a netlist on the kit's cell models
# Their specify blocks are left out, since the check is logical and carries no delays.
simulate_netlist = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(THREADS) -nospecify $(4) > $(3) 2>&1
