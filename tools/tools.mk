# Tool commands behind the make targets

THREADS ?= 8

# Synthesis stops at any constraint that matches nothing, and at anything
# else it would drop or guess. Layout checks its own constraints per stage.
SYNTHESIS = gatesyn --no-guess
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR = poppy

# Commands that the machine must provide
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# Four-state simulation: the top module and "-f FILE_LIST" follow
FOUR_STATE_SIM = $(SIMULATOR) sim --top

# Gate-level simulation with the kit's cell models, whose specify blocks hold
# only zero delays and checks, so they are left out
GATE_SIM = $(SIMULATOR) sim -nospecify --threads 4 --top

# Largest share of SLVT cells, in percent
SLVT_LIMIT ?= 35

# $(call run_synthesis,OUT_DIR,SDC,RTL_FILES)
define run_synthesis
	@mkdir -p $(1)
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) > $(1)/synthesis.log 2>&1 || (tail -20 $(1)/synthesis.log; exit 1)
	@grep -E '^Note: \[FLOW-040\]' $(1)/synthesis.log
	@awk '$$3 ~ /_ASAP7_75t_/ { all += $$1 } $$3 ~ /_ASAP7_75t_SL$$/ { slvt += $$1 } \
	  END { if (!all) { print "no cells counted"; exit 1 } share = 100 * slvt / all; \
	        printf "SLVT cells: %.1f%% of %d (limit $(SLVT_LIMIT)%%)\n", share, all; exit share > $(SLVT_LIMIT) }' $(1)/cells.rpt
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

# $(call run_changed_registers,WORK_DIR,BASE_NETLIST,PATCHED_NETLIST)
define run_changed_registers
	tools/changed_registers.sh $(1) $(2) $(3) > $(1).log 2>&1 || (tail -20 $(1).log; exit 1)
	@grep -E 'Verdict' $(1).log
endef

# $(call run_spare_synthesis,OUT_DIR,SDC,RTL_FILES)
# Synthesis with the spare islands' cells alone, for sizing a metal-only ECO
define run_spare_synthesis
	@mkdir -p $(1)
	rm -rf $(1)/stages
	$(SYNTHESIS) tools/synth_spares.tcl $(1) $(2) $(3) > $(1)/synthesis.log 2>&1 || (tail -20 $(1)/synthesis.log; exit 1)
	@grep -E '^Note: \[FLOW-040\]' $(1)/synthesis.log
endef

# $(call run_change_synthesis,OUT_DIR,SDC,TOP,RTL_FILES)
# A metal-only change's logic with the spare islands' cells alone
define run_change_synthesis
	@mkdir -p $(1)
	rm -rf $(1)/stages
	$(SYNTHESIS) tools/synth_change.tcl $(1) $(2) $(3) $(4) > $(1)/synthesis.log 2>&1 || (tail -20 $(1)/synthesis.log; exit 1)
	@grep -A12 'cells$$' $(1)/cells.rpt | grep -E '_ASAP7_75t_'
endef

# $(call run_held_route,FLOW_FOLDER,PATCHED_DEF,NET_LIST)
# The listed nets routed on M2 to M4 with every other wire held, spliced
# into the patched DEF and read back into the folder's 10_route.odb
define run_held_route
	@mkdir -p $(1)/held_route $(1)/logs
	ROUTE_NETS=$(3) ROUTE_DEF_IN=$(2) ROUTE_DEF_OUT=$(1)/10_route.def ROUTE_WORK=$(1)/held_route \
	  $(LAYOUT) -log $(1)/logs/route_held.log eco/route_held.tcl > /dev/null 2>&1 || (tail -20 $(1)/logs/route_held.log; exit 1)
	python3 eco/splice_def.py --nets $(3) --patched $(2) --routed $(1)/held_route/routed.def \
	  --release $(FLOW_DIR)/12_final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(1)/10_route.def
	ROUTE_DEF_OUT=$(1)/10_route.def ROUTE_DB_OUT=$(1)/10_route.odb ROUTE_FLAGS_DB=$(1)/9_rewired.odb ROUTE_WORK=$(1)/held_route \
	  $(LAYOUT) -log $(1)/logs/read_routed.log eco/read_routed.tcl > /dev/null 2>&1 || (tail -20 $(1)/logs/read_routed.log; exit 1)
endef

# $(call run_netlist_equivalence,WORK_DIR,GOLDEN_NETLIST,CANDIDATE_NETLIST)
define run_netlist_equivalence
	tools/netlist_equivalence.sh $(1) $(2) $(3) > $(1).log 2>&1 || (tail -20 $(1).log; exit 1)
	@grep -E 'Verdict' $(1).log
endef
