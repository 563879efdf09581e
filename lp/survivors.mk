# Low-power derivative: cases for mutant survivors that change a port under an input the specification allows

LP_SURVIVORS := $(LP_BUILD)/survivors
LP_SURVIVOR_RTL := rtl/lib/sync2.sv rtl/lib/clock_gate.sv tb/cells/sg13g2_cells.sv rtl/apb_regs.sv

# $(call survivor_case,copy folder,work folder): the counter wrap case on a copy's APB register block
survivor_case = mkdir -p $(2) \
  && { echo -DFUNCTIONAL; printf '$(1)/%s\n' $(LP_SURVIVOR_RTL); echo tests/lp_survivors/counter_wrap_tb.sv; } \
    > $(2)/files.f \
  && { $(call simulate,$(2)/files.f,counter_wrap_tb,$(2)/sim.log,); status=$$?; \
    $(call bench_result,$(2)/sim.log,$$status); }

.PHONY: lp-survivors lp-survivors-fault
lp-survivors: lp-sources
	@$(call survivor_case,$(LP_SRC),$(LP_SURVIVORS)/design)

# The same case on a copy with bit 15 of the FRAMES_SENT increment stuck at 0, which it must catch at the read
# after 32,768 frames; a case that fails for another reason, a build error say, fails this target too
lp-survivors-fault: lp-sources
	@rm -rf $(LP_SURVIVORS)/fault && mkdir -p $(LP_SURVIVORS)/fault \
	  && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SURVIVORS)/fault/ \
	  && patch -p1 -s -d $(LP_SURVIVORS)/fault --no-backup-if-mismatch < tests/lp_survivors/frames_sent_bit15.patch
	@if $(call survivor_case,$(LP_SURVIVORS)/fault,$(LP_SURVIVORS)/fault/run); then \
	  echo "lp-survivors-fault: FAIL, the planted fault passes"; exit 1; \
	elif ! grep -q 'FAIL FRAMES_SENT after 32768 frames' $(LP_SURVIVORS)/fault/run/sim.log; then \
	  echo "lp-survivors-fault: FAIL, the case failed without reading the wrapped counter"; exit 1; \
	else echo "lp-survivors-fault: the planted fault is caught"; fi
