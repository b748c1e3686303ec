# Alvine-TSA: synthesis, floorplan to detailed placement, and the CI checks

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

FLOW_DIR ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CORNERS = ss tt ff
# The final layout's timing tables of each grade: reports/ for tsa1333, the
# grade the layout is built against, and reports_tsa/ for tsa
REPORT_FOLDER_tsa1333 = reports
REPORT_FOLDER_tsa = reports_tsa
REPORTS = $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(FLOW_DIR)/$(REPORT_FOLDER_$(level))/$(corner)/summary.tsv))
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_LEFS = $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
# Sign-off groups that CI runs
SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

export RESULTS_DIR = $(FLOW_DIR)
export NETLIST = $(FLOW_DIR)/synth/tsa.v
# The layout is built once, against the faster grade's functional SDC, and
# signed off as both grades
export SDC_FILE = constraints/func_tsa1333.sdc
LEVELS = tsa1333 tsa

.PHONY: equivalence-final test synth floorplan pdn scan place stitch spares dplace cts repair groute route trim eco recover finish gds reports picture own-checks signoff flow-ci equivalence early check-floorplan signoff-function model-test xcheck tools-present clean-flow FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:

test: grade-check model-test xcheck order-check setting-check signoff-function flow-ci equivalence early check-floorplan check-floorplan-drop spare-reach cordic-check leakage-target-check handshake-jitter

synth: $(FLOW_DIR)/synth/tsa.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
stitch: $(FLOW_DIR)/5_stitch.odb
spares: $(FLOW_DIR)/5_spares.odb
dplace: $(FLOW_DIR)/6_dplace.odb
cts: $(FLOW_DIR)/7_cts.odb
repair: $(FLOW_DIR)/8_repair.odb
groute: $(FLOW_DIR)/9_groute.odb
route: $(FLOW_DIR)/10_route.odb
trim: $(FLOW_DIR)/10_trim.odb
eco: $(FLOW_DIR)/11_eco.odb
recover: $(FLOW_DIR)/11_recover.odb
finish: $(FLOW_DIR)/12_final.def
gds: $(FLOW_DIR)/12_final.gds
reports: $(REPORTS)
picture: $(FLOW_DIR)/layout.png
flow-ci: spares

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns when an input's content changes and not when it is only touched.
LAYOUT_COMMON = flow/settings.tcl flow/extract.tcl tools/layout_hooks.tcl $(SDC_FILE)
INPUTS_synth = tools/synth.tcl $(SDC_FILE) $(RTL_FILES)
INPUTS_floorplan = flow/floorplan.tcl flow/pins.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/synth/tsa.v
INPUTS_pdn = flow/pdn.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/1_floorplan.odb
INPUTS_scan = flow/scan.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/2_pdn.odb
INPUTS_place = flow/place.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/3_scan.odb
INPUTS_stitch = flow/stitch.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/4_place.odb
INPUTS_spares = flow/spares.tcl $(LAYOUT_COMMON) eco/spare_demand.json $(FLOW_DIR)/5_stitch.odb
INPUTS_dplace = flow/dplace.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/5_spares.odb
LAYOUT_SCENES = $(LAYOUT_COMMON) constraints/shift.sdc
INPUTS_cts = flow/cts.tcl $(LAYOUT_SCENES) $(FLOW_DIR)/6_dplace.odb
INPUTS_repair = flow/repair.tcl $(LAYOUT_SCENES) $(FLOW_DIR)/7_cts.odb
INPUTS_groute = flow/groute.tcl $(LAYOUT_SCENES) $(FLOW_DIR)/8_repair.odb
INPUTS_route = flow/route.tcl $(LAYOUT_SCENES) $(FLOW_DIR)/9_groute.odb
INPUTS_trim = flow/trim.tcl $(LAYOUT_SCENES) $(FLOW_DIR)/10_route.odb
INPUTS_eco = flow/eco.tcl $(LAYOUT_SCENES) $(FLOW_DIR)/10_trim.odb $(FLOW_DIR)/10_trim.spef
INPUTS_recover = flow/recover.tcl $(LAYOUT_SCENES) $(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/11_eco.spef
INPUTS_finish = flow/finish.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/11_recover.odb
INPUTS_report = flow/report.tcl $(LAYOUT_SCENES) $(FLOW_DIR)/11_recover.odb $(FLOW_DIR)/11_recover.spef
INPUTS_equivalence = tools/equivalence.sh $(RTL_FILES) $(FLOW_DIR)/5_spares.v $(FLOW_DIR)/synth/tsa.v
INPUTS_equivalence_final = tools/equivalence.sh $(RTL_FILES) $(FLOW_DIR)/12_final.v $(FLOW_DIR)/synth/tsa.v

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

$(FLOW_DIR)/5_spares.odb $(FLOW_DIR)/5_spares.def $(FLOW_DIR)/5_spares.v &: $(FLOW_DIR)/stamps/spares
	$(call run_layout,spares,$(FLOW_DIR)/logs/spares.log)

$(FLOW_DIR)/6_dplace.odb: $(FLOW_DIR)/stamps/dplace
	$(call run_layout,dplace,$(FLOW_DIR)/logs/dplace.log)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/stamps/cts
	$(call run_layout,cts,$(FLOW_DIR)/logs/cts.log)

$(FLOW_DIR)/8_repair.odb: $(FLOW_DIR)/stamps/repair
	$(call run_layout,repair,$(FLOW_DIR)/logs/repair.log)

$(FLOW_DIR)/9_groute.odb: $(FLOW_DIR)/stamps/groute
	$(call run_layout,groute,$(FLOW_DIR)/logs/groute.log)

$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/stamps/route
	$(call run_layout,route,$(FLOW_DIR)/logs/route.log)

$(FLOW_DIR)/10_trim.odb $(FLOW_DIR)/10_trim.spef &: $(FLOW_DIR)/stamps/trim
	$(call run_layout,trim,$(FLOW_DIR)/logs/trim.log)

$(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/11_eco.spef &: $(FLOW_DIR)/stamps/eco
	$(call run_layout,eco,$(FLOW_DIR)/logs/eco.log)

$(FLOW_DIR)/11_recover.odb $(FLOW_DIR)/11_recover.spef &: $(FLOW_DIR)/stamps/recover
	$(call run_layout,recover,$(FLOW_DIR)/logs/recover.log)

$(FLOW_DIR)/12_final.odb $(FLOW_DIR)/12_final.def $(FLOW_DIR)/12_final.v &: $(FLOW_DIR)/stamps/finish
	$(call run_layout,finish,$(FLOW_DIR)/logs/finish.log)

# Timing of the final layout, one grade and corner a session
# $(call report_rule,LEVEL,CORNER)
define report_rule
$(FLOW_DIR)/$(REPORT_FOLDER_$(1))/$(2)/summary.tsv: export REPORT_CORNER = $(2)
$(FLOW_DIR)/$(REPORT_FOLDER_$(1))/$(2)/summary.tsv: export REPORT_FOLDER = $(REPORT_FOLDER_$(1))
$(FLOW_DIR)/$(REPORT_FOLDER_$(1))/$(2)/summary.tsv: export GRADE_SDC = constraints/func_$(1).sdc
$(FLOW_DIR)/$(REPORT_FOLDER_$(1))/$(2)/summary.tsv: $(FLOW_DIR)/stamps/report constraints/func_$(1).sdc
	$$(call run_layout,report,$(FLOW_DIR)/logs/report_$(1)_$(2).log)
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call report_rule,$(level),$(corner)))))

# The same tables on the ECO stage, before the leakage recovery, in
# eco_reports and eco_reports_tsa
define eco_report
	REPORT_CHECKPOINT=11_eco REPORT_CORNER=$(2) REPORT_FOLDER=eco_$(REPORT_FOLDER_$(1)) GRADE_SDC=constraints/func_$(1).sdc \
	  $(LAYOUT) -log $(FLOW_DIR)/logs/report_eco_$(1)_$(2).log flow/report.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/report_eco_$(1)_$(2).log; exit 1; }

endef
.PHONY: reports-eco
reports-eco: $(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/11_eco.spef
	$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(call eco_report,$(level),$(corner))))

# GDS merge and picture, with the open tools
# The technology file names its LEFs relative to the DEF's folder, or the
# merged GDS loses its vias.
define gds_rule
$(1)/12_final.gds: $(1)/12_final.def
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) \
	  --lef-files $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $$(foreach vt,R L SL,$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) $$(MACRO_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tsa -rd in_def=$(1)/12_final.def \
	  -rd in_files="$$(foreach vt,R L SL,$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(1)/klayout.lyt -rd out_file=$$@ \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 || (tail -20 $(1)/logs/gds.log; exit 1)
endef
$(eval $(call gds_rule,$(FLOW_DIR)))

# $(call picture_rule,FLOW_FOLDER,CELL_PREFIX_TO_RING,CELL_LIST_TO_RING)
define picture_rule
$(1)/layout.png: export RESULTS_DIR = $(1)
$(1)/layout.png: $(1)/12_final.def flow/picture.tcl scripts/layout_picture.py $(3)
	klayout -zz -rd def=$(1)/12_final.def -rd out=$$@ $(if $(2),-rd mark=$(2)) $(if $(3),-rd used=$(3)) \
	  -r scripts/layout_picture.py > $(1)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl >> $(1)/logs/picture.log 2>&1
endef
$(eval $(call picture_rule,$(FLOW_DIR),spare_))

# The project's own checks of the final layout
# $(call own_checks,FLOW_FOLDER,FLOORPLAN_OPTIONS,REACH_OPTIONS)
define own_checks
	@status=0; \
	$(foreach level,$(LEVELS),for check in hold_report.py clock_report.py; do \
	  echo "== $$check, $(level)"; python3 scripts/$$check --reports $(1)/$(REPORT_FOLDER_$(level)) || status=1; \
	done; )\
	echo "== slvt_share.py"; python3 scripts/slvt_share.py --netlist $(1)/12_final.v || status=1; \
	echo "== leakage_target.py"; python3 scripts/leakage_target.py --summary $(1)/$(REPORT_FOLDER_tsa1333)/ss/summary.tsv \
	  --netlist $(1)/12_final.v || status=1; \
	echo "== utilization.py"; python3 scripts/utilization.py --def $(1)/12_final.def || status=1; \
	echo "== scan_shift.py"; GATE_SIM="$(GATE_SIM)" python3 scripts/scan_shift.py --flow-dir $(1) || status=1; \
	echo "== check_floorplan.py"; python3 scripts/check_floorplan.py --def $(1)/12_final.def --settings flow/settings.tcl $(2) || status=1; \
	echo "== spare_reach.py"; python3 scripts/spare_reach.py --demand eco/spare_demand.json --def $(1)/12_final.def $(3) || status=1; \
	exit $$status
endef

own-checks: $(REPORTS) $(FLOW_DIR)/12_final.v $(FLOW_DIR)/12_final.def
	$(call own_checks,$(FLOW_DIR),--final)

# Stage table of the clk_smp span, from its pin to the latest SS sink and
# the earliest FF sink, one corner a session
.PHONY: clock-stages
clock-stages: $(REPORTS)
	for corner in ss ff; do \
	  REPORT_CORNER=$$corner $(LAYOUT) -log $(FLOW_DIR)/logs/clock_stages_$$corner.log flow/clock_stages.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/clock_stages_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_stages.py --stages $(FLOW_DIR) > $(FLOW_DIR)/clock_stages.rpt; \
	  status=$$?; cat $(FLOW_DIR)/clock_stages.rpt; exit $$status

# Hold and setup slack of each pin-timed input and its buffers, one corner
# a session
# $(call input_padding,FLOW_FOLDER)
define input_padding
	for corner in ss ff; do \
	  REPORT_CORNER=$$corner $(LAYOUT) -log $(1)/logs/input_padding_$$corner.log flow/input_padding.tcl > /dev/null 2>&1 \
	    || { tail -20 $(1)/logs/input_padding_$$corner.log; exit 1; }; \
	done
	paste $(1)/input_padding_ff.tsv $(1)/input_padding_ss.tsv | cut -f 1-4,7-8
endef

.PHONY: input-padding
input-padding: $(REPORTS)
	$(call input_padding,$(FLOW_DIR))

# Full sign-off from a clean checkout: the layout to its GDS, the proof of
# the final netlist, the sign-off command and the project's own checks.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
# Both grades sign off the same files, one run after the other.
signoff: $(FLOW_DIR)/12_final.gds $(REPORTS) $(FLOW_DIR)/12_final.v $(FLOW_DIR)/equivalence_final/report.json
	@status=0; \
	python3 scripts/grade_check.py || status=1; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The CORDIC against the reference model over random and edge inputs, and
# the same bench on a copy with one iteration's shift changed, which must fail
.PHONY: cordic-check
cordic-check:
	bash scripts/cordic_check.sh

# Release 2.1's leakage and SLVT check on made-up figures on each side of
# its bounds
.PHONY: leakage-target-check
leakage-target-check:
	bash scripts/leakage_target_check.sh

# Leakage of a routed checkpoint by Vt, kind of cell, unit and setup slack,
# one corner a session
LEAKAGE_CHECKPOINT ?= 11_recover
LEAKAGE_DIR ?= $(FLOW_DIR)/leakage_$(LEAKAGE_CHECKPOINT)
.PHONY: leakage-report
leakage-report: $(FLOW_DIR)/$(LEAKAGE_CHECKPOINT).odb $(FLOW_DIR)/$(LEAKAGE_CHECKPOINT).spef
	@mkdir -p $(LEAKAGE_DIR)/logs
	for corner in $(CORNERS); do \
	  REPORT_CORNER=$$corner LEAKAGE_CHECKPOINT=$(LEAKAGE_CHECKPOINT) LEAKAGE_DIR=$(LEAKAGE_DIR) \
	    $(LAYOUT) -log $(LEAKAGE_DIR)/logs/leakage_$$corner.log flow/leakage_report.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LEAKAGE_DIR)/logs/leakage_$$corner.log; exit 1; }; \
	done
	python3 scripts/leakage_report.py --leakage $(LEAKAGE_DIR)

# Scan shift through every chain
# It reads the netlist as it stands in $(FLOW_DIR) and has no prerequisites,
# so it never starts a stage of the layout.
.PHONY: scan-shift

scan-shift:
	GATE_SIM="$(GATE_SIM)" python3 scripts/scan_shift.py --flow-dir $(FLOW_DIR)

# Hand-off views of the final layout
# Like scan-shift, they take the layout as it stands and rebuild no stage.
# Each corner's timing view is written in a session of its own. The layout,
# its netlist, Liberty, parasitics and shift-mode SDC serve both grades, and
# each grade has a folder of its own with its func-mode SDC, hold reports and
# clock insertion.
HANDOFF_DIR ?= $(FLOW_DIR)
MODES = func shift
HANDOFF_SESSIONS = views-abstract $(foreach corner,$(CORNERS),views-$(corner)) views-sdc-shift \
  $(foreach level,$(LEVELS),views-sdc-func-$(level))
.PHONY: views views-final views-reports sdc-check signoff-slack $(HANDOFF_SESSIONS)
export VIEWS_DIR = build/views
FINAL_FILES = 12_final.odb 12_final.gds 12_final.v
FLOW_TABLES = $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),\
  $(foreach table,summary hold_buffers hold_func hold_shift clock_latency,$(REPORT_FOLDER_$(level))/$(corner)/$(table).tsv)))
GRADE_VIEW_FILES = tsa_func.sdc clock_insertion.rpt $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),hold_$(mode)_$(corner).rpt))
VIEW_FILES = tsa.gds tsa.lef tsa.v tsa_shift.sdc \
  $(foreach corner,$(CORNERS),tsa_$(corner).lib tsa_$(corner).spef clock_latency_$(corner).tsv) \
  $(foreach level,$(LEVELS),$(addprefix $(level)/,$(GRADE_VIEW_FILES)))

# The timing tables come from the recovery stage and must not be older than it.
views-final:
	@for file in $(FINAL_FILES) $(FLOW_TABLES); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "views: no $(HANDOFF_DIR)/$$file"; exit 1; }; \
	done
	@for file in $(FLOW_TABLES); do \
	  if [ $(HANDOFF_DIR)/$$file -ot $(HANDOFF_DIR)/11_recover.odb ]; then echo "views: $(HANDOFF_DIR)/$$file is older than the recovery stage"; exit 1; fi; \
	done

views-abstract: export RESULTS_DIR = $(HANDOFF_DIR)
views-abstract: views-final
	$(call run_layout,abstract,$(VIEWS_DIR)/logs/abstract.log)

define view_rule
views-$(1): export VIEW_CORNER = $(1)
views-$(1): export RESULTS_DIR = $(HANDOFF_DIR)
views-$(1): views-final
	$$(call run_layout,views,$(VIEWS_DIR)/logs/views_$(1).log)
endef
$(foreach corner,$(CORNERS),$(eval $(call view_rule,$(corner))))

views-sdc-shift: export HANDOFF_MODE = shift
views-sdc-shift: export HANDOFF_SDC_OUT = $(VIEWS_DIR)/tsa_shift.sdc
views-sdc-shift: export RESULTS_DIR = $(HANDOFF_DIR)
views-sdc-shift: views-final
	$(call run_layout,handoff_sdc,$(VIEWS_DIR)/logs/handoff_sdc_shift.log)

define handoff_func_rule
views-sdc-func-$(1): export HANDOFF_MODE = func
views-sdc-func-$(1): export GRADE_SDC = constraints/func_$(1).sdc
views-sdc-func-$(1): export HANDOFF_SDC_OUT = $(VIEWS_DIR)/$(1)/tsa_func.sdc
views-sdc-func-$(1): export RESULTS_DIR = $(HANDOFF_DIR)
views-sdc-func-$(1): views-final
	@mkdir -p $(VIEWS_DIR)/$(1)
	$$(call run_layout,handoff_sdc,$(VIEWS_DIR)/logs/handoff_sdc_func_$(1).log)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_func_rule,$(level))))

views-reports: views-final
	@mkdir -p $(VIEWS_DIR)/logs
	$(foreach level,$(LEVELS),python3 scripts/hold_report.py --reports $(HANDOFF_DIR)/$(REPORT_FOLDER_$(level)) \
	  --out $(VIEWS_DIR)/$(level) > $(VIEWS_DIR)/logs/hold_report_$(level).log \
	  || (cat $(VIEWS_DIR)/logs/hold_report_$(level).log; exit 1); \
	python3 scripts/clock_report.py --reports $(HANDOFF_DIR)/$(REPORT_FOLDER_$(level)) \
	  --out $(VIEWS_DIR)/$(level)/clock_insertion.rpt > $(VIEWS_DIR)/logs/clock_report_$(level).log \
	  || (cat $(VIEWS_DIR)/logs/clock_report_$(level).log; exit 1);)
	for corner in $(CORNERS); do cp $(HANDOFF_DIR)/reports/$$corner/clock_latency.tsv $(VIEWS_DIR)/clock_latency_$$corner.tsv; done

# A view that is missing, empty or older than the final layout fails.
views: $(HANDOFF_SESSIONS) views-reports
	cp $(HANDOFF_DIR)/12_final.gds $(VIEWS_DIR)/tsa.gds
	cp $(HANDOFF_DIR)/12_final.v $(VIEWS_DIR)/tsa.v
	@missing=0; for file in $(VIEW_FILES); do \
	  view=$(VIEWS_DIR)/$$file; \
	  if [ ! -s $$view ]; then echo "views: $$view is missing or empty"; missing=1; \
	  elif [ $$view -ot $(HANDOFF_DIR)/12_final.odb ]; then echo "views: $$view is older than the final layout"; missing=1; fi; \
	done; exit $$missing
	@ls -lR $(VIEWS_DIR) | grep -v '^total'

# Hand-off SDCs read back in a plain timer session at each corner, against
# sign-off's slack of the same layout: that of make signoff by default, or of
# signoff-slack with SIGNOFF_SLACK=build/signoff/slack_, one grade at a time
SIGNOFF_SLACK ?= build/signoff/

sdc-check:
	$(foreach level,$(LEVELS),python3 scripts/sdc_check.py --views $(VIEWS_DIR) --grade $(level) \
	  --signoff $(SIGNOFF_SLACK)$(level) --layout $(HANDOFF_DIR)/12_final.def --work build/sdc_check/$(level) &&) true

signoff-slack:
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --only slack --out build/signoff/slack_$(level) &&) true

# The flow's SS setup of each func-mode endpoint against sign-off's, end by
# end, on the recovery stage's parasitics and on sign-off's (needs a sign-off run
# of tsa1333 under SIGNOFF_SLACK, such as make signoff-slack)
.PHONY: setup-compare
$(FLOW_DIR)/reports/ss/setup_func.tsv: flow/setup_endpoints.tcl $(LAYOUT_SCENES) $(FLOW_DIR)/11_recover.odb $(FLOW_DIR)/11_recover.spef
	$(call run_layout,setup_endpoints,$(FLOW_DIR)/logs/setup_endpoints.log)

$(FLOW_DIR)/reports/ss/setup_func_signoff_spef.tsv: $(FLOW_DIR)/reports/ss/setup_func.tsv
	SETUP_SPEF=$(SIGNOFF_SLACK)tsa1333/parasitics/SS.spef SETUP_TABLE=$@ \
	  $(LAYOUT) -log $(FLOW_DIR)/logs/setup_endpoints_signoff_spef.log flow/setup_endpoints.tcl > /dev/null 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/setup_endpoints_signoff_spef.log; exit 1)

setup-compare: $(FLOW_DIR)/reports/ss/setup_func.tsv $(FLOW_DIR)/reports/ss/setup_func_signoff_spef.tsv
	python3 scripts/setup_compare.py --flow $< --signoff $(SIGNOFF_SLACK)tsa1333/timing/func/SS/sta.tsv \
	  --explain $(FLOW_DIR)/reports/ss/setup_func_signoff_spef.tsv --count 100 --detail 10 \
	  > $(FLOW_DIR)/setup_compare.rpt; status=$$?; tail -8 $(FLOW_DIR)/setup_compare.rpt; exit $$status

# Equivalence of the stitched netlist with the RTL
equivalence: $(FLOW_DIR)/equivalence/report.json

$(FLOW_DIR)/equivalence/report.json: $(FLOW_DIR)/stamps/equivalence
	$(call run_equivalence,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/5_spares.v,$(FLOW_DIR)/synth/stages,$(RTL_FILES))

# Equivalence of the final netlist with the RTL
equivalence-final: $(FLOW_DIR)/equivalence_final/report.json

$(FLOW_DIR)/equivalence_final/report.json: $(FLOW_DIR)/stamps/equivalence_final
	$(call run_equivalence,$(FLOW_DIR)/equivalence_final,$(FLOW_DIR)/12_final.v,$(FLOW_DIR)/synth/stages,$(RTL_FILES))

# Tools that the flow needs on the machine
tools-present:
	@for command in signoff $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

# Reference model and four-state reset check
model-test:
	python3 model/test_model.py

xcheck:
	bash scripts/xcheck.sh

# The config run with the order of a set and a clear of STATUS bit 11
# checked by an assertion bound into config_sync, which the sign-off bench
# may not bind
.PHONY: order-check
order-check:
	bash scripts/order_check.sh

# The history's post-trigger setting against the last POST_TRIGGER write, by
# an assertion bound into config_sync, on the bench's runs that trigger while
# armed and on a bench of its own; the same check must fire on a copy of the
# ring node without its pacing
.PHONY: setting-check
setting-check:
	bash scripts/setting_check.sh

# Sign-off checks that CI runs, in a folder of their own so that a whole run's
# results are kept
signoff-function:
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --only $(SIGNOFF_ONLY) --out build/signoff/ci_$(level) &&) true

# Each grade's SDC is the one its generator writes, and its design
# configuration, SDC and limits agree on the periods. The same check must
# fail on a level given the other grade's design configuration.
.PHONY: grade-check
grade-check:
	python3 scripts/grade_sdc.py --check
	python3 scripts/grade_check.py
	@if python3 scripts/grade_check.py --level tsa1333 --design design.json > build/grade_mismatch.log 2>&1; then \
	  cat build/grade_mismatch.log; echo "grade check passed tsa1333 with tsa's design configuration"; exit 1; \
	else sed 's/^/mismatch, as it must: /' build/grade_mismatch.log; fi

early: $(FLOW_DIR)/5_spares.def
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --early $(FLOW_DIR)/5_spares.def --out build/signoff/early_$(level) &&) true

check-floorplan: $(FLOW_DIR)/5_spares.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/5_spares.def --settings flow/settings.tcl

# The same check with the only island of one tile taken out must fail on
# that tile and nothing else
check-floorplan-drop: $(FLOW_DIR)/5_spares.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --drop-island auto > $(FLOW_DIR)/drop_island.log || true
	cat $(FLOW_DIR)/drop_island.log
	grep -q '^FAIL  tile .* holds no island' $(FLOW_DIR)/drop_island.log
	test $$(grep -c '^FAIL' $(FLOW_DIR)/drop_island.log) -eq 1

# Spare cells within reach of two changes of the dry run's size
spare-reach: $(FLOW_DIR)/5_spares.def
	python3 scripts/spare_reach.py --demand eco/spare_demand.json --def $<

# Dry run of the spare-cell plan, by hand: releases 1.1 and 1.2 from their
# commits, synthesised with the islands' cells alone, and the gates of the
# changed registers' cones by type (eco/spare_demand.json)
SPARE_DIR = build/dryrun
.PHONY: spare-demand spare-reach check-floorplan-drop
spare-demand: export THREADS = 4
spare-demand:
	python3 eco/spare_demand.py sources --work $(SPARE_DIR)
	$(call run_spare_synthesis,$(SPARE_DIR)/release_1_1/synth,$(SPARE_DIR)/release_1_1/constraints/func.sdc,$$(cat $(SPARE_DIR)/release_1_1/files.txt))
	$(call run_spare_synthesis,$(SPARE_DIR)/release_1_2/synth,$(SPARE_DIR)/release_1_2/constraints/func.sdc,$$(cat $(SPARE_DIR)/release_1_2/files.txt))
	$(call run_changed_registers,$(SPARE_DIR)/changed,$(SPARE_DIR)/release_1_1/synth/tsa.v,$(SPARE_DIR)/release_1_2/synth/tsa.v)
	python3 eco/spare_demand.py demand --work $(SPARE_DIR) --sweep $(SPARE_DIR)/changed/report.json --out eco/spare_demand.json

# Today's bench on release 1.3's RTL, by hand: the cases of STATUS bit 11
# and of the timeout turned off must fail there
RELEASE_1_3 = b8fdbb5
.PHONY: bench-on-release-1-3
bench-on-release-1-3:
	python3 scripts/release_rtl.py --commit $(RELEASE_1_3) --id 0x54534103 --out build/release_1_3 \
	  --design build/release_1_3/design.json
	@if signoff run signoff/tsa.toml --only design,bench -D design_file=build/release_1_3/design.json \
	  --out build/signoff/release_1_3; then \
	  echo "the bench passes on release 1.3's RTL"; exit 1; \
	else echo "the bench fails on release 1.3's RTL, as it must"; fi

# Today's bench on release 2.1's RTL, by hand: each run named here must fail
# there at both grades, on two resets close together and on the order of
# live and history records after a stall
RELEASE_2_1 = 7def175
RELEASE_2_1_RUNS ?= stall all_reset
.PHONY: bench-on-release-2-1
bench-on-release-2-1:
	@status=0; \
	for level in $(LEVELS); do for run in $(RELEASE_2_1_RUNS); do \
	  base=design.json; if [ $$level = tsa1333 ]; then base=design_tsa1333.json; fi; \
	  python3 scripts/release_rtl.py --commit $(RELEASE_2_1) --id 0x54534107 --out build/release_2_1/rtl \
	    --base $$base --design build/release_2_1/$$level/$$run.json --runs $$run > /dev/null || exit 1; \
	  signoff run signoff/$$level.toml --only design,bench -D design_file=build/release_2_1/$$level/$$run.json \
	    --out build/signoff/release_2_1_$${level}_$$run > build/release_2_1/$$level/$$run.log 2>&1; \
	  if grep -q '^PASS  design' build/release_2_1/$$level/$$run.log && grep -q '^FAIL  bench' build/release_2_1/$$level/$$run.log; then \
	    echo "$$level $$run: fails on release 2.1's RTL, as it must"; \
	  else echo "$$level $$run: does not fail on release 2.1's RTL, or did not run"; status=1; fi; \
	done; done; exit $$status

# all_reset at tsa1333 with the handshake's four synchronizers taken from a
# model whose first stage may resolve a cycle late: it must pass on the RTL
# and fail on a copy of config_ring whose handshake clear falls together
# with the request toggle, each with late resolutions in the log
JITTER_DIR = build/jitter
JITTER_PLUSARGS ?= +sync_late_seed=1
JITTER_CASES = rtl short_clear
.PHONY: handshake-jitter
handshake-jitter:
	@mkdir -p $(JITTER_DIR)
	@python3 scripts/jitter_design.py --design $(JITTER_DIR)/rtl.json --plusargs "$(JITTER_PLUSARGS)" > /dev/null
	@python3 scripts/jitter_design.py --design $(JITTER_DIR)/short_clear.json --plusargs "$(JITTER_PLUSARGS)" \
	  --short-clear $(JITTER_DIR)/short_clear > /dev/null
	@for case in $(JITTER_CASES); do \
	  signoff run signoff/tsa1333.toml --only design,bench -j 2 -D design_file=$(JITTER_DIR)/$$case.json \
	    --out build/signoff/jitter_$$case > $(JITTER_DIR)/$$case.log 2>&1 & \
	done; wait
	@status=0; \
	for case in $(JITTER_CASES); do \
	  bench=PASS; if [ $$case = short_clear ]; then bench=FAIL; fi; \
	  run=$$(ls build/signoff/jitter_$$case/bench/run.*.log 2>/dev/null | head -1); \
	  late=$$(cat $$run /dev/null | grep -cE 'u_config_(ring|sync)\.u_[a-z_]+_sync: late resolution'); \
	  errors=$$(cat $$run /dev/null | grep -c 'ERROR'); \
	  design_verdict=$$(grep -oE '^(PASS|FAIL)  design' $(JITTER_DIR)/$$case.log | cut -c1-4); \
	  bench_verdict=$$(grep -oE '^(PASS|FAIL)  bench' $(JITTER_DIR)/$$case.log | cut -c1-4); \
	  line="$$case: design $${design_verdict:-not run}, bench $${bench_verdict:-not run} ($$errors errors), $$late late resolutions in the handshake synchronizers"; \
	  if [ "$$design_verdict" = PASS ] && [ "$$bench_verdict" = $$bench ] && [ $$late -gt 0 ]; then \
	    echo "PASS  $$line"; \
	  else \
	    echo "FAIL  $$line, where the bench must $$bench with late resolutions (log in $(JITTER_DIR)/$$case.log)"; status=1; \
	  fi; \
	done; exit $$status

# The bench at other clk_smp periods, clk_fab twice each, with tb/ as it
# stands. CI runs none of them, since each grade's own bench runs there.
BENCH_PERIODS ?= 0.833 0.800 0.750 0.700
.PHONY: bench-periods
BENCH_PERIOD_RUNS = $(addprefix bench-period-,$(sort $(BENCH_PERIODS)))
bench-periods: $(addprefix bench-period-,$(BENCH_PERIODS))

.PHONY: $(BENCH_PERIOD_RUNS)
$(BENCH_PERIOD_RUNS): bench-period-%:
	python3 scripts/period_design.py --period $* --design build/periods/$*/design.json
	signoff run signoff/tsa.toml --only design,bench -D design_file=build/periods/$*/design.json \
	  --out build/signoff/bench_$* > build/periods/$*/bench.log 2>&1 \
	  || { cat build/periods/$*/bench.log; exit 1; }
	@grep -E '^(PASS|FAIL)  bench' build/periods/$*/bench.log | sed 's/^/clk_smp $* ns: /'

clean-flow:
	rm -rf $(FLOW_DIR)

# Setup endpoints by class and unit at each stage of a layout folder (the
# release build by default), with those within CLASS_NEAR_PS of the clock
# after repair, and each class's worst path with its registers in SLVT
CLASS_NEAR_PS ?= 20
CLASS_STAGES = 6_dplace 7_cts 8_repair 9_groute 11_eco 11_recover
CLASS_NEAR_STAGES = 8_repair 9_groute 11_eco 11_recover
CLASS_TABLES = $(CLASS_STAGES) $(foreach stage,$(CLASS_NEAR_STAGES),$(stage)_within_$(CLASS_NEAR_PS))
.PHONY: class-paths

# $(call class_table,STAGE,SLACK_MAX)
define class_table
	CLASS_STAGE=$(1) CLASS_SLACK_MAX=$(2) RESULTS_DIR=$(FLOW_DIR) \
	  $(LAYOUT) -log $(FLOW_DIR)/logs/paths_$(1)_$(2).log flow/class_paths.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/paths_$(1)_$(2).log; exit 1; }

endef

class-paths:
	@mkdir -p $(FLOW_DIR)/logs
	$(foreach stage,$(CLASS_STAGES),$(call class_table,$(stage),0))
	$(foreach stage,$(CLASS_NEAR_STAGES),$(call class_table,$(stage),$(CLASS_NEAR_PS)))
	python3 scripts/class_paths.py --dir $(FLOW_DIR)/paths --stages $(CLASS_TABLES) > $(FLOW_DIR)/class_paths.rpt; \
	  status=$$?; head -12 $(FLOW_DIR)/class_paths.rpt; exit $$status
