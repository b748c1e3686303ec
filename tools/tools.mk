# Tool commands behind the make targets

THREADS ?= 8

# Synthesis stops at any constraint that matches nothing, and at anything
# else it would drop or guess. Layout checks its own constraints per stage.
SYNTHESIS = gatesyn --no-guess
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR = poppy

# $(call run_synthesis,OUT_DIR,SDC,RTL_FILES)
define run_synthesis
	@mkdir -p $(1)
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) > $(1)/synthesis.log 2>&1 || (tail -20 $(1)/synthesis.log; exit 1)
	@grep -E '^Note: \[FLOW-040\]' $(1)/synthesis.log
endef

# $(call run_layout,STAGE,LOG)
define run_layout
	@mkdir -p $(dir $(2))
	$(LAYOUT) -log $(2) flow/$(1).tcl > /dev/null 2>&1 || (tail -20 $(2); exit 1)
endef

# $(call run_equivalence,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
define run_equivalence
	tools/equivalence.sh $(1) $(2) $(3) $(4) > $(1).log 2>&1 || (tail -20 $(1).log; exit 1)
	@grep -E 'Verdict' $(1).log
endef
