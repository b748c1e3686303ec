# Alvine-TSA: synthesis, floorplan to detailed placement, and the CI checks

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

FLOW_DIR ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Sign-off groups that CI runs, with mutants to be added once the bench passes
SIGNOFF_ONLY ?= lock,design,bench

export RESULTS_DIR = $(FLOW_DIR)
export NETLIST = $(FLOW_DIR)/synth/tsa.v
export SDC_FILE = constraints/func.sdc

.PHONY: test synth floorplan pdn scan place stitch dplace flow-ci eqcheck early check-floorplan signoff-function clean-flow FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:

test: signoff-function flow-ci eqcheck early check-floorplan

synth: $(FLOW_DIR)/synth/tsa.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
stitch: $(FLOW_DIR)/5_stitch.odb
dplace: $(FLOW_DIR)/6_dplace.odb
flow-ci: stitch

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns when an input's content changes and not when it is only touched.
LAYOUT_COMMON = flow/settings.tcl $(SDC_FILE)
INPUTS_synth = tools/synth.tcl $(SDC_FILE) $(RTL_FILES)
INPUTS_floorplan = flow/floorplan.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/synth/tsa.v
INPUTS_pdn = flow/pdn.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/1_floorplan.odb
INPUTS_scan = flow/scan.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/2_pdn.odb
INPUTS_place = flow/place.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_scan.odb
INPUTS_stitch = flow/stitch.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/4_place.odb
INPUTS_dplace = flow/dplace.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/5_stitch.odb
INPUTS_eqcheck = tools/equivalence.sh $(RTL_FILES) $(FLOW_DIR)/5_stitch.v $(FLOW_DIR)/synth/tsa.v

$(FLOW_DIR)/stamps/%: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(FLOW_DIR)/synth/tsa.v: $(FLOW_DIR)/stamps/synth
	rm -rf $(FLOW_DIR)/synth/stages
	$(call run_synthesis,$(FLOW_DIR)/synth,$(SDC_FILE),$(RTL_FILES))

# Layout stages, each from the checkpoint before it
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	$(call run_layout,floorplan,$(FLOW_DIR)/logs/floorplan.log)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/stamps/pdn
	$(call run_layout,pdn,$(FLOW_DIR)/logs/pdn.log)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/stamps/scan
	$(call run_layout,scan,$(FLOW_DIR)/logs/scan.log)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/stamps/place
	$(call run_layout,place,$(FLOW_DIR)/logs/place.log)

$(FLOW_DIR)/5_stitch.odb $(FLOW_DIR)/5_stitch.v $(FLOW_DIR)/5_stitch.def &: $(FLOW_DIR)/stamps/stitch
	$(call run_layout,stitch,$(FLOW_DIR)/logs/stitch.log)

$(FLOW_DIR)/6_dplace.odb: $(FLOW_DIR)/stamps/dplace
	$(call run_layout,dplace,$(FLOW_DIR)/logs/dplace.log)

# Equivalence of the stitched netlist with the RTL
eqcheck: $(FLOW_DIR)/equivalence/report.json

$(FLOW_DIR)/equivalence/report.json: $(FLOW_DIR)/stamps/eqcheck
	$(call run_equivalence,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/5_stitch.v,$(FLOW_DIR)/synth/stages,$(RTL_FILES))

# Sign-off checks that CI runs
signoff-function:
	signoff run signoff/tsa.toml --only $(SIGNOFF_ONLY)

early: $(FLOW_DIR)/5_stitch.def
	signoff run signoff/tsa.toml --early $(FLOW_DIR)/5_stitch.def

check-floorplan: $(FLOW_DIR)/5_stitch.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/5_stitch.def --settings flow/settings.tcl

clean-flow:
	rm -rf $(FLOW_DIR)
