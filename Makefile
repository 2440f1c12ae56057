SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

DESIGN := pcg
PARAMETERS := LANES=1
THREADS := 8

RTL_SOURCES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.v)))
SDC_FUNC := constraints/pcg_func.sdc
SDC_SHIFT := constraints/pcg_shift.sdc
SDC_HELPER_DIR := /opt/signoff

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_BUILD := $(BUILD)/flow
RESULTS := $(FLOW_BUILD)/results
REPORTS := $(FLOW_BUILD)/reports
LOGS := $(FLOW_BUILD)/logs
EQUIV_DIR := $(BUILD)/equivalence
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

include tools/tools.mk
OPENROAD ?= openroad

export FLOW_HOME
export FLOW_DIR := $(CURDIR)/flow
export DESIGN_NAME := $(DESIGN)
export RESULTS_DIR := $(CURDIR)/$(RESULTS)
export REPORTS_DIR := $(CURDIR)/$(REPORTS)
export SYNTH_NETLIST := $(CURDIR)/$(NETLIST)
export SDC_FILE := $(CURDIR)/$(SDC_FUNC)

.PHONY: all synth floorplan pdn scan gplace place cts groute route finish gds handoff layout-checks layout-check-cases signoff-layout flow-ci equivalence floorplan-check floorplan-check-cases pictures spare-picture clean-flow FORCE
all: gds

# content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash changes, so a stage is redone
# when the content of its inputs changes, not their dates.
define stamp
@mkdir -p $(@D)
@{ $(2); cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/common.tcl $(wildcard tools/hooks/*.tcl) $(SDC_FUNC)

# synthesis
# The RTL is copied into the build first, and both synthesis and the equivalence reference read that copy,
# so that they see the same sources even while the RTL is being edited.
RTL_COPY := $(SYNTH_DIR)/rtl
SYNTH_INPUTS := $(SDC_FUNC) tools/synth.tcl flow/settings.tcl flow/cells.tcl

$(SYNTH_DIR)/inputs.sha: $(RTL_SOURCES) $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_SOURCES)" || { echo "no RTL sources"; exit 1; }
	@rm -rf $(RTL_COPY).new && mkdir -p $(RTL_COPY).new && cp $(RTL_SOURCES) $(RTL_COPY).new/
	$(call stamp,$(addprefix $(RTL_COPY).new/,$(notdir $(RTL_SOURCES))) $(SYNTH_INPUTS),echo '$(DESIGN) $(PARAMETERS) $(notdir $(RTL_SOURCES))'; $(SYNTH_VERSION))
	@rm -rf $(RTL_COPY) && mv $(RTL_COPY).new $(RTL_COPY)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(DESIGN) SYNTH_PARAMS='$(PARAMETERS)' \
	SYNTH_SOURCES='$(addprefix $(CURDIR)/$(RTL_COPY)/,$(notdir $(RTL_SOURCES)))' \
	SYNTH_SDC=$(CURDIR)/$(SDC_FUNC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_OUT=$(CURDIR)/$(SYNTH_DIR) \
	$(synthesize) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# extraction of a routed DEF, in OpenROAD: $(call extract,DEF,SPEF,LOG)
extract = EXTRACT_DEF=$(CURDIR)/$(1) EXTRACT_SPEF=$(CURDIR)/$(2) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(3) flow/extract.tcl < /dev/null

# layout stages
# $(call stage_rules,STAGE,PREVIOUS CHECKPOINT OR NETLIST,SCRIPT)
define stage_rules
$(RESULTS)/$(1).sha: $(2) $(3) $(FLOW_COMMON) FORCE
	$$(call stamp,$(2) $(3) $(FLOW_COMMON),echo '$(THREADS)'; $$(PNR_VERSION))

$(RESULTS)/$(1).odb: $(RESULTS)/$(1).sha
	@mkdir -p $(LOGS) $(REPORTS)
	$$(call layout_stage,$(3),$(LOGS)/$(1).log)
endef

$(eval $(call stage_rules,1_floorplan,$(NETLIST) tests/cases/release_1_2_abstract_pins.txt,flow/1_floorplan.tcl))
$(eval $(call stage_rules,2_pdn,$(RESULTS)/1_floorplan.odb,flow/2_pdn.tcl))
$(eval $(call stage_rules,3_scan,$(RESULTS)/2_pdn.odb,flow/3_scan.tcl))
$(eval $(call stage_rules,4_gplace,$(RESULTS)/3_scan.odb flow/spares.tcl,flow/4_gplace.tcl))
$(eval $(call stage_rules,5_place,$(RESULTS)/4_gplace.odb,flow/5_place.tcl))

$(eval $(call stage_rules,6_cts,$(RESULTS)/5_place.odb,flow/6_cts.tcl))
$(eval $(call stage_rules,7_1_groute,$(RESULTS)/6_cts.odb,flow/7_1_groute.tcl))
$(eval $(call stage_rules,7_2_droute,$(RESULTS)/7_1_groute.odb,flow/7_2_droute.tcl))
$(eval $(call stage_rules,7_4_trim,$(RESULTS)/7_2_droute.odb $(RESULTS)/7_3_latency.tcl,flow/7_4_trim.tcl))

# size of the clock pin buffer, from the routed tree
$(RESULTS)/7_3_latency.tcl: $(RESULTS)/7_2_droute.odb flow/7_3_latency.tcl flow/extract.tcl $(FLOW_COMMON)
	$(call extract,$(RESULTS)/7_2_droute.def,$(RESULTS)/7_3_latency.spef,$(LOGS)/7_3_extract.log)
	$(call layout_stage,flow/7_3_latency.tcl,$(LOGS)/7_3_latency.log)

$(RESULTS)/4_gplace.v $(RESULTS)/4_gplace.def: $(RESULTS)/4_gplace.odb ;

# final database, netlist, constraints and parasitics
FINAL_FILES := $(addprefix $(RESULTS)/final.,def v sdc spef) $(RESULTS)/final_stream.txt

FINISH_SCRIPTS := flow/8_finish.tcl flow/extract.tcl flow/8_report.tcl

$(RESULTS)/final.sha: $(RESULTS)/7_4_trim.odb $(FINISH_SCRIPTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(RESULTS)/7_4_trim.odb $(FINISH_SCRIPTS) $(FLOW_COMMON),echo '$(THREADS)'; $(PNR_VERSION))

$(RESULTS)/final.odb: $(RESULTS)/final.sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout_stage,flow/8_finish.tcl,$(LOGS)/8_finish.log)
	$(call extract,$(RESULTS)/final.def,$(RESULTS)/final.spef,$(LOGS)/8_extract.log)
	$(call layout_stage,flow/8_report.tcl,$(LOGS)/8_report.log)

$(FINAL_FILES): $(RESULTS)/final.odb ;

# layout of the cells merged into the routed design
KLAYOUT ?= klayout
$(RESULTS)/final.gds: $(RESULTS)/final.odb flow/stream.py
	$(KLAYOUT) -zz -rd inputs_file=$(RESULTS)/final_stream.txt -rd def_file=$(RESULTS)/final.def \
	  -rd out_file=$@.new -r flow/stream.py > $(LOGS)/stream.log 2>&1 || { tail $(LOGS)/stream.log; exit 1; }
	mv $@.new $@

# hand-off views: abstract, timing models at each corner, constraints of each mode, netlist, parasitics
# and layout
# The timing models get the margins that a top needs to read them no more optimistic than flat timing.
model_margins = for corner in slow typical fast; do python3 flow/model_margin.py $(1)/$(DESIGN)_$$corner.lib || exit 1; done
HANDOFF := $(FLOW_BUILD)/handoff
VIEW_SESSIONS := abstract slow typical fast func shift
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(DESIGN),.lef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc .v .spef .gds)

$(HANDOFF)/model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/views.done: $(RESULTS)/final.odb $(HANDOFF)/model.sdc $(SDC_SHIFT) flow/views.tcl flow/model_margin.py
	for view in $(VIEW_SESSIONS); do \
	  VIEW=$$view VIEWS_DIR=$(CURDIR)/$(HANDOFF) SDC_FUNC=$(CURDIR)/$(SDC_FUNC) SDC_SHIFT=$(CURDIR)/$(SDC_SHIFT) \
	  SDC_MODEL=$(CURDIR)/$(HANDOFF)/model.sdc $(call layout_stage,flow/views.tcl,$(LOGS)/view_$$view.log) || exit 1; \
	done
	$(call model_margins,$(HANDOFF))
	touch $@

$(HANDOFF)/$(DESIGN).v: $(RESULTS)/final.v
	cp $< $@
$(HANDOFF)/$(DESIGN).spef: $(RESULTS)/final.spef
	cp $< $@
$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/final.gds
	cp $< $@

# both revisions, the ECO's in its own folder (functional ECO checks and hand-off, below)
handoff: $(HANDOFF)/views.done $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/$(DESIGN).gds eco-handoff \
  abstract-compare
	@for file in $(HANDOFF_FILES); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# the views read back: pins of abstract, models and netlist alike, and the models' delays in corner order
.PHONY: views-check views-check-case
views-check: $(HANDOFF)/views.done $(HANDOFF)/$(DESIGN).v
	python3 checks/views_check.py $(HANDOFF) $(DESIGN)

# its bad case: a fast model with the slow corner's delays must fail
views-check-case: $(HANDOFF)/views.done $(HANDOFF)/$(DESIGN).v
	@mkdir -p $(LOGS)
	python3 tests/cases/views_fast_from_slow.py $(HANDOFF) $(FLOW_BUILD)/views_fast_from_slow $(DESIGN)
	@log=$(LOGS)/views_fast_from_slow.log; \
	if ! python3 checks/views_check.py $(FLOW_BUILD)/views_fast_from_slow $(DESIGN) > $$log 2>&1 \
	  && grep -q '^FAIL .* not in corner order' $$log; \
	then echo "ok   tests/cases/views_fast_from_slow.py: $$(grep -m1 '^FAIL' $$log)"; \
	else echo "MISS tests/cases/views_fast_from_slow.py: the check did not report the corner order"; exit 1; fi

# The written constraints of both modes read back on the hand-off netlist and parasitics at the slow corner, beside
# the project's own: no warning, the same clocks, budgets counted from the mean clock arrival, and the same slack
# at every port and data pin.
define sdc_figures
SDC_HELPER_DIR=$(SDC_HELPER_DIR) CHECK_NETLIST=$(1)/$(DESIGN).v CHECK_SPEF=$(1)/$(DESIGN).spef CHECK_SDC=$(2) \
  CHECK_FIGURES=$(3).txt $(OPENROAD) -no_init -no_splash -exit -log $(3).log checks/sdc_figures.tcl < /dev/null > /dev/null
endef

# one mode: project's constraints, written ones and the bad case in three sessions side by side, then the comparisons
# $(call sdc_mode,HANDOFF,DIR,MODE,PROJECT_SDC,CASE,FAIL_PATTERN,FAULT)
# The shift case is known by its registers without a clock (infinite slack), since its reference register may or
# may not sit behind a clock gate, as in the ECO revision.
define sdc_mode
@mkdir -p $(2)
python3 tests/cases/$(5).py $(1)/$(DESIGN)_$(3).sdc $(2)/$(5).sdc
$(call sdc_figures,$(1),$(CURDIR)/$(4),$(2)/project) & project=$$!; \
$(call sdc_figures,$(1),$(CURDIR)/$(1)/$(DESIGN)_$(3).sdc,$(2)/written) & written=$$!; \
$(call sdc_figures,$(1),$(CURDIR)/$(2)/$(5).sdc,$(2)/$(5)) & bad=$$!; \
status=0; for job in $$project $$written $$bad; do wait $$job || status=1; done; exit $$status
python3 checks/sdc_readback.py $(3) $(2)/project.txt $(2)/written.txt $(2)/written.log $(1)/$(DESIGN)_$(3).sdc
@log=$(2)/$(5).check; \
if ! python3 checks/sdc_readback.py $(3) $(2)/project.txt $(2)/$(5).txt $(2)/$(5).log $(2)/$(5).sdc > $$log 2>&1 \
  && grep -qE '^FAIL .*$(6)' $$log; \
then echo "ok   tests/cases/$(5).py: $$(grep -m1 -E '^FAIL .*$(6)' $$log)"; \
else echo "MISS tests/cases/$(5).py: the check did not report $(7)"; exit 1; fi
endef

define sdc_check
$(call sdc_mode,$(1),$(2)/func,func,$(SDC_FUNC),sdc_reference_early,reference register .* from the mean arrival,the early reference register)
$(call sdc_mode,$(1),$(2)/shift,shift,$(SDC_SHIFT),sdc_gates_stopped,slacks differ by more than .* inf ps written,the registers without a clock)
endef

.PHONY: sdc-check eco-sdc-check
sdc-check: $(HANDOFF)/views.done $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef
	$(call sdc_check,$(HANDOFF),$(FLOW_BUILD)/sdc_check)

floorplan: $(RESULTS)/1_floorplan.odb
pdn: $(RESULTS)/2_pdn.odb
scan: $(RESULTS)/3_scan.odb
gplace: $(RESULTS)/4_gplace.odb
place: $(RESULTS)/5_place.odb
cts: $(RESULTS)/6_cts.odb
groute: $(RESULTS)/7_1_groute.odb
route: $(RESULTS)/7_4_trim.odb
finish: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds

# the flow that continuous integration runs, through global placement
flow-ci: $(RESULTS)/4_gplace.odb

# equivalence of the last netlist of that flow with the RTL
EQUIV_INPUTS := $(SYNTH_DIR)/inputs.sha $(RESULTS)/4_gplace.v $(wildcard tools/equivalence/*)

$(EQUIV_DIR)/inputs.sha: $(EQUIV_INPUTS) FORCE
	$(call stamp,$(EQUIV_INPUTS),echo '$(DESIGN) $(PARAMETERS)'; $(EQUIV_VERSION))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	$(equivalence_check) $(DESIGN) '$(PARAMETERS)' $(CURDIR)/$(RESULTS)/4_gplace.v $(CURDIR)/$(SYNTH_DIR)/stages \
	  $(CURDIR)/$(EQUIV_DIR) $(addprefix $(CURDIR)/$(RTL_COPY)/,$(notdir $(RTL_SOURCES)))
	touch $@

equivalence: $(EQUIV_DIR)/pass

# the floorplan and scan targets, held to the placed design
CHECK_DEF ?= $(RESULTS)/5_place.def
floorplan-check: $(RESULTS)/5_place.odb
	CHECK_DEF=$(CURDIR)/$(CHECK_DEF) $(OPENROAD) -no_init -no_splash -exit -log $(LOGS)/floorplan_check.log \
	  checks/floorplan_check.tcl < /dev/null

# each bad case must make the check run and report a fault
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))
floorplan-check-cases: $(RESULTS)/5_place.odb
	@misses=0; for case in $(FLOORPLAN_CASES); do \
	  log=$(LOGS)/$$(basename $$case .tcl).log; \
	  CHECK_DEF=$(CURDIR)/$(CHECK_DEF) CHECK_EDIT=$(CURDIR)/$$case \
	    $(OPENROAD) -no_init -no_splash -exit checks/floorplan_check.tcl < /dev/null > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL' $$log && ! grep -q '^Error' $$log; \
	  then echo "ok   $$case: $$(grep -m1 '^FAIL' $$log)"; \
	  else echo "MISS $$case: the check did not report the fault"; misses=$$((misses + 1)); fi; \
	done; test $$misses -eq 0

# the targets that sign-off does not measure, held to the routed design: the clock tree at the slow corner on
# extracted parasitics (and its figures at the fast corner, reported only), the threshold share, and the
# floorplan and scan targets
FINAL_DEF := $(RESULTS)/final.def
layout-checks: $(RESULTS)/final.odb
	CHECK_DEF=$(CURDIR)/$(FINAL_DEF) CHECK_SPEF=$(CURDIR)/$(RESULTS)/final.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(LOGS)/clock_check.log checks/clock_check.tcl < /dev/null
	CHECK_DEF=$(CURDIR)/$(FINAL_DEF) CHECK_SPEF=$(CURDIR)/$(RESULTS)/final.spef CHECK_CORNER=fast \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(LOGS)/clock_check_fast.log checks/clock_check.tcl < /dev/null
	CHECK_DEF=$(CURDIR)/$(FINAL_DEF) \
	  $(OPENROAD) -no_init -no_splash -exit -log $(LOGS)/cells_check.log checks/cells_check.tcl < /dev/null
	CHECK_DEF=$(CURDIR)/$(FINAL_DEF) \
	  $(OPENROAD) -no_init -no_splash -exit -log $(LOGS)/final_floorplan_check.log checks/floorplan_check.tcl < /dev/null

# cells of the placed and the routed layout by what they serve, and the routed layout's hold buffers by the
# endpoints that they serve
.PHONY: layout-reports
layout-reports: $(RESULTS)/final.odb
	SIZE_REPORT=$(CURDIR)/$(REPORTS)/size.rpt SIZE_DEFS="$(CURDIR)/$(RESULTS)/5_place.def $(CURDIR)/$(FINAL_DEF)" \
	  $(OPENROAD) -no_init -no_splash -exit -log $(LOGS)/size.log flow/size.tcl < /dev/null
	HOLD_REPORT=$(CURDIR)/$(REPORTS)/8_final_hold_buffers.rpt HOLD_DEF=$(CURDIR)/$(FINAL_DEF) \
	  HOLD_SPEF=$(CURDIR)/$(RESULTS)/final.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(LOGS)/hold_report.log flow/hold_report.tcl < /dev/null

# worst hold of each endpoint class in sign-off's timing at the fast corner against the flow's margin, after a
# whole sign-off run: $(call hold_landing,LEVEL,REPORT)
hold_landing = python3 flow/hold_landing.py flow/settings.tcl \
  $(addprefix $(SIGNOFF_OUT)/$(1)/timing/,func/FF/sta.tsv shift/FF/sta.tsv) > $(2)

# each bad case must make its check run and report a fault; a case with a line '# expect: TEXT' must make
# the check report a fault that holds TEXT
LAYOUT_CASES := $(sort $(wildcard tests/cases/clock_*.tcl tests/cases/cells_*.tcl))
layout-check-cases: $(RESULTS)/final.odb
	@misses=0; for case in $(LAYOUT_CASES); do \
	  name=$$(basename $$case .tcl); log=$(LOGS)/$$name.log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case | head -1); \
	  CHECK_DEF=$(CURDIR)/$(FINAL_DEF) CHECK_SPEF=$(CURDIR)/$(RESULTS)/final.spef CHECK_EDIT=$(CURDIR)/$$case \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/$${name%%_*}_check.tcl < /dev/null > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL.*$$expect" $$log && ! grep -q '^Error' $$log; \
	  then echo "ok   $$case: $$(grep -m1 "^FAIL.*$$expect" $$log)"; \
	  else echo "MISS $$case: the check did not report the fault"; misses=$$((misses + 1)); fi; \
	done; test $$misses -eq 0

# sign-off's timing and layout groups on the routed design, a partial run between layouts
SIGNOFF_LAYOUT := slack,electrical,clocks,placement,macros,grid,routing,antenna
signoff-layout: $(RESULTS)/final.gds
	signoff run signoff/pcg.toml -D build=$(BUILD) --only $(SIGNOFF_LAYOUT) -j $(THREADS) --out $(BUILD)/signoff/layout

# pictures of the checkpoints
PICTURES := $(FLOW_BUILD)/pictures
pictures: $(RESULTS)/final.odb
	@mkdir -p $(PICTURES)
	for stage in 1_floorplan 2_pdn 5_place final; do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(CURDIR)/$(PICTURES) PICTURE_STAGE=$$stage \
	  $(OPENROAD) -no_init -no_splash -exit -log $(LOGS)/picture_$$stage.log flow/pictures.tcl < /dev/null || exit 1; \
	done

# spare cells of the routed layout by kind and region, their use, and the distance from the core to the nearest
# complete free group
SPARE_DEF ?= $(RESULTS)/final.def
SPARE_REPORT ?= $(REPORTS)/spare_report.rpt
SPARE_CASES ?= $(FLOW_BUILD)/spare_cases

.PHONY: spare-report spare-report-case eco-spare-report
spare-report: $(SPARE_DEF)
	@mkdir -p $(dir $(SPARE_REPORT))
	python3 checks/spare_report.py $(SPARE_DEF) | tee $(SPARE_REPORT)

# The ECO revision's report goes beside its other reports.
eco-spare-report:
	$(MAKE) spare-report SPARE_DEF=$(ECO_RESULTS)/final.def SPARE_REPORT=$(ECO_REPORTS)/spare_report.rpt

# each bad case is a copy of the layout that must make the report fail with its own FAIL line
# $(call spare_case,CASE,FAIL PATTERN,FAULT)
define spare_case
python3 tests/cases/$(1).py $(SPARE_DEF) $(SPARE_CASES)/$(1).def > $(SPARE_CASES)/$(1).log 2>&1; \
log=$(SPARE_CASES)/$(1).rpt; \
if ! python3 checks/spare_report.py $(SPARE_CASES)/$(1).def > $$log 2>&1 && grep -qE '^FAIL spares: $(2)' $$log; \
then echo "ok   tests/cases/$(1).py: $$(grep -m1 -E '^FAIL spares: $(2)' $$log)"; \
else echo "MISS tests/cases/$(1).py: the report did not fail on $(3)"; misses=$$((misses + 1)); fi
endef

spare-report-case: $(SPARE_DEF)
	@mkdir -p $(SPARE_CASES)
	@misses=0; \
	$(call spare_case,spare_floating_input,input [^ ]+ floats on no net,the input taken off its tie net); \
	$(call spare_case,spare_region_missing,region hit lacks planned cells,the missing hit region); \
	test $$misses -eq 0

clean-flow:
	rm -rf $(FLOW_BUILD) $(EQUIV_DIR)

FORCE:

# targets of the other parts of the project (model, bench, signoff, ci) follow here

# protocol models, outside CI
.PHONY: model bench mutants early signoff-function ci
model:
	$(MAKE) -C model model

# testbench runs, as the sign-off command builds and judges them
SIGNOFF_OUT := $(BUILD)/signoff
bench:
	signoff run signoff/pcg.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/pcg.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

# constraints and taps of the placed design
early: $(RESULTS)/5_place.odb
	signoff run signoff/pcg.toml --early $(RESULTS)/5_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/early

# four-state reset simulation, on the RTL and on the synthesized netlist
.PHONY: fourstate fourstate-synth fourstate-final
fourstate:
	$(call four_state,$(BUILD)/fourstate/rtl,$(RTL_SOURCES))

fourstate-synth: $(NETLIST)
	$(call four_state,$(BUILD)/fourstate/synth,$(NETLIST))

# the routed netlist, with its spare cells and tie cells
fourstate-final: $(RESULTS)/final.odb
	$(call four_state,$(BUILD)/fourstate/final,$(RESULTS)/final.v)

# scan shift through every chain of the placed netlist, and its bad case: a cut chain must fail
.PHONY: scan-shift scan-shift-case
SCAN_NETLIST ?= $(RESULTS)/5_place.v
scan-shift: $(RESULTS)/5_place.odb
	$(call scan_shift,$(BUILD)/scan_shift/good,$(SCAN_NETLIST),$(REPORTS)/scan_chains.rpt)

scan-shift-case: $(RESULTS)/5_place.odb
	mkdir -p $(BUILD)/scan_shift
	python3 tests/cases/scan_broken_chain.py $(SCAN_NETLIST) $(BUILD)/scan_shift/broken.v
	if $(call scan_shift,$(BUILD)/scan_shift/bad,$(BUILD)/scan_shift/broken.v,$(REPORTS)/scan_chains.rpt) > /dev/null; \
	then echo "MISS: the scan shift simulation passed a cut chain"; exit 1; \
	else echo "ok: the scan shift simulation fails on a cut chain"; fi

# functional ECO: the RTL and bench of the ECO revision are the base files with the patches of eco/ applied, in a
# copy in the build folder, so that the base database is rebuilt from the unchanged sources
ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
# sign-off takes twelve runs of a bench and the base uses all of them, so two of its runs share one in the ECO
# revision's bench
ECO_RUNS := single,long_latency permission
BENCH_SOURCES := $(wildcard tb/*.sv)

$(ECO_DIR)/design.json: design.json $(RTL_SOURCES) $(BENCH_SOURCES) $(ECO_PATCHES) eco/design.py
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO_SOURCES) $(ECO_RUNS) > $@.new
	mv $@.new $@

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/design.json

# functional ECO layout
# The patched RTL is synthesized with the base's script and settings. Its netlist is only the reference of the
# patch: the ECO revision is the base's routed database with the changed cones brought in.
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN).v
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

$(ECO_SYNTH)/inputs.sha: $(ECO_DIR)/design.json $(SYNTH_INPUTS) FORCE
	$(call stamp,$(ECO_RTL) $(SYNTH_INPUTS),echo '$(DESIGN) $(PARAMETERS) $(notdir $(ECO_RTL))'; $(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/stages
	SYNTH_TOP=$(DESIGN) SYNTH_PARAMS='$(PARAMETERS)' SYNTH_SOURCES='$(abspath $(ECO_RTL))' \
	SYNTH_SDC=$(CURDIR)/$(SDC_FUNC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_OUT=$(CURDIR)/$(ECO_SYNTH) \
	$(synthesize) 2>&1 | tee $(ECO_SYNTH)/synth.log

.PHONY: eco-synth eco eco-equivalence
eco-synth: $(ECO_NETLIST)

ECO_FLOW := $(ECO_DIR)/flow
ECO_MATCH := $(ECO_FLOW)/match
ECO_RESULTS := $(ECO_FLOW)/results
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_LOGS := $(ECO_FLOW)/logs
ECO_TOP_LAYER := M4
ABC ?= yosys-abc
SAT_SOLVER ?= yices-sat

# cones of the changed registers, matched against the base's routed netlist
ECO_MATCH_INPUTS := $(RESULTS)/final.v $(ECO_NETLIST) flow/eco_match.py flow/settings.tcl

$(ECO_MATCH)/inputs.sha: $(ECO_MATCH_INPUTS) FORCE
	$(call stamp,$(ECO_MATCH_INPUTS),$(ABC) -c version; $(SAT_SOLVER) --version)

$(ECO_MATCH)/patch.tcl: $(ECO_MATCH)/inputs.sha
	@mkdir -p $(ECO_LOGS)
	ABC=$(ABC) SAT_SOLVER=$(SAT_SOLVER) python3 flow/eco_match.py $(RESULTS)/final.v $(ECO_NETLIST) $(ECO_MATCH) \
	  > $(ECO_LOGS)/eco_match.log 2>&1 || { tail $(ECO_LOGS)/eco_match.log; exit 1; }
	@tail -1 $(ECO_LOGS)/eco_match.log

# the patch on the base's routed database, through fill and the final files, then extraction and the timing
# report as for the base
$(REPORTS)/scan_chains.rpt: $(RESULTS)/4_gplace.odb ;

ECO_INPUTS := $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.spef $(REPORTS)/scan_chains.rpt \
  $(ECO_MATCH)/patch.tcl flow/9_eco.tcl flow/eco_route.tcl flow/def_splice.py flow/9_eco_final.tcl flow/extract.tcl \
  flow/8_report.tcl $(wildcard tools/hooks/eco/*.tcl)

$(ECO_RESULTS)/final.sha: $(ECO_INPUTS) $(FLOW_COMMON) FORCE
	$(call stamp,$(ECO_INPUTS) $(FLOW_COMMON),echo '$(THREADS)'; $(PNR_VERSION))

# The patch is wired onto the base's spares, routed on M2 to M4 in a session of its own that holds every other
# wire, and spliced into the patched layout, which the final session reads again.
ECO_ENV = RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) ECO_BASE_RESULTS=$(CURDIR)/$(RESULTS) \
  ECO_BASE_REPORTS=$(CURDIR)/$(REPORTS)

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/final.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) ECO_PATCH=$(CURDIR)/$(ECO_MATCH)/patch.tcl $(call layout_stage,flow/9_eco.tcl,$(ECO_LOGS)/9_eco.log)
	ECO_ROUTE_DEF=$(CURDIR)/$(ECO_RESULTS)/9_eco_patched.def ECO_ROUTE_NETS=$(CURDIR)/$(ECO_REPORTS)/9_eco_nets.txt \
	ECO_ROUTE_KEPT=$(CURDIR)/$(ECO_REPORTS)/9_eco_kept.txt ECO_ROUTE_DIR=$(CURDIR)/$(ECO_RESULTS)/route ECO_ROUTE_TOP_LAYER=$(ECO_TOP_LAYER) \
	$(call layout_stage,flow/eco_route.tcl,$(ECO_LOGS)/9_eco_route.log)
	python3 flow/def_splice.py --nets $(ECO_REPORTS)/9_eco_nets.txt --kept $(ECO_REPORTS)/9_eco_kept.txt \
	  --freed $(ECO_RESULTS)/route/eco_route_freed.txt \
	  --lef $(shell tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/settings.tcl; puts $$::env(TECH_LEF)') \
	  --top-layer $(ECO_TOP_LAYER) $(ECO_RESULTS)/9_eco_patched.def $(ECO_RESULTS)/route/eco_route.def \
	  $(ECO_RESULTS)/9_eco_spliced.def > $(ECO_LOGS)/9_eco_splice.log
	$(ECO_ENV) $(call layout_stage,flow/9_eco_final.tcl,$(ECO_LOGS)/9_eco_final.log)
	$(call extract,$(ECO_RESULTS)/final.def,$(ECO_RESULTS)/final.spef,$(ECO_LOGS)/9_extract.log)
	RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) \
	$(call layout_stage,flow/8_report.tcl,$(ECO_LOGS)/9_report.log)

$(addprefix $(ECO_RESULTS)/final.,def v sdc spef) $(ECO_RESULTS)/final_stream.txt $(ECO_REPORTS)/scan_chains.rpt: \
  $(ECO_RESULTS)/final.odb ;

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb flow/stream.py
	$(KLAYOUT) -zz -rd inputs_file=$(ECO_RESULTS)/final_stream.txt -rd def_file=$(ECO_RESULTS)/final.def \
	  -rd out_file=$@.new -r flow/stream.py > $(ECO_LOGS)/stream.log 2>&1 || { tail $(ECO_LOGS)/stream.log; exit 1; }
	mv $@.new $@

eco: $(ECO_RESULTS)/final.gds

# bad cases of the ECO stage, each in a folder of its own: the base without the hit region's spares, and a patch
# whose nearest free spares lie beyond reach; the stage must stop on each
ECO_STAGE_CASES := eco_no_hit_groups:'spare region hit of the plan has no free spare' \
  eco_spares_beyond_reach:'has no free spare within [0-9]+ um'
.PHONY: eco-stage-cases
eco-stage-cases: $(ECO_RESULTS)/final.odb
	@misses=0; for case in $(ECO_STAGE_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; dir=$(CURDIR)/$(ECO_FLOW)/cases/$$name; mkdir -p $$dir; \
	  RESULTS_DIR=$$dir REPORTS_DIR=$$dir ECO_BASE_RESULTS=$(CURDIR)/$(RESULTS) ECO_BASE_REPORTS=$(CURDIR)/$(REPORTS) \
	  ECO_PATCH=$(CURDIR)/$(ECO_MATCH)/patch.tcl ECO_CASE=$(CURDIR)/tests/cases/$$name.tcl \
	    $(call layout_stage,flow/9_eco.tcl,$$dir/9_eco.log) > /dev/null 2>&1; \
	  if [ $$? -ne 0 ] && grep -qE "$$pattern" $$dir/9_eco.log; \
	  then echo "ok   tests/cases/$$name.tcl: $$(grep -m1 -oE "[^ ]*$$pattern.*" $$dir/9_eco.log)"; \
	  else echo "MISS tests/cases/$$name.tcl: the stage did not stop"; misses=$$((misses + 1)); fi; \
	done; test $$misses -eq 0

# pictures of the base's spares by region, and of the spares that the ECO used with the wiring it routed
.PHONY: eco-picture
spare-picture: $(RESULTS)/final.def
	@mkdir -p $(PICTURES)
	$(KLAYOUT) -zz -rd inputs_file=$(RESULTS)/final_stream.txt -rd def_file=$(RESULTS)/final.def \
	  -rd out_file=$(PICTURES)/spares.png -r flow/spare_picture.py

eco-picture: $(ECO_RESULTS)/final.odb $(RESULTS)/final.def
	@mkdir -p $(ECO_FLOW)/pictures
	$(KLAYOUT) -zz -rd inputs_file=$(ECO_RESULTS)/final_stream.txt -rd def_file=$(ECO_RESULTS)/final.def \
	  -rd base_def_file=$(RESULTS)/final.def -rd spares_file=$(ECO_REPORTS)/9_eco_spares.rpt \
	  -rd nets_file=$(ECO_REPORTS)/9_eco_nets.txt -rd freed_file=$(ECO_RESULTS)/route/eco_route_freed.txt \
	  -rd out_file=$(ECO_FLOW)/pictures/eco_spares.png -r flow/eco_picture.py

# equivalence of the ECO's routed netlist with the patched RTL
$(ECO_REPORTS)/9_eco_registers.txt: $(ECO_RESULTS)/final.odb ;
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence
ECO_EQUIV_INPUTS := $(ECO_SYNTH)/inputs.sha $(ECO_NETLIST) $(ECO_RESULTS)/final.v $(ECO_REPORTS)/9_eco_registers.txt \
  $(wildcard tools/equivalence/*)

$(ECO_EQUIV_DIR)/inputs.sha: $(ECO_EQUIV_INPUTS) FORCE
	$(call stamp,$(ECO_EQUIV_INPUTS),echo '$(DESIGN) $(PARAMETERS)'; $(EQUIV_VERSION))

$(ECO_EQUIV_DIR)/pass: $(ECO_EQUIV_DIR)/inputs.sha
	rm -f $@
	EQUIV_RENAME=$(CURDIR)/$(ECO_REPORTS)/9_eco_registers.txt $(equivalence_check) $(DESIGN) '$(PARAMETERS)' $(CURDIR)/$(ECO_RESULTS)/final.v $(CURDIR)/$(ECO_SYNTH)/stages \
	  $(CURDIR)/$(ECO_EQUIV_DIR) $(abspath $(ECO_RTL))
	touch $@

eco-equivalence: $(ECO_EQUIV_DIR)/pass

# functional ECO checks and hand-off
# The ECO revision is held to the base's own scripts on its own results, and its floorplan to the base's routed
# layout. Its views go to a folder of their own.
ECO_RESULTS ?= $(ECO_DIR)/flow/results
ECO_REPORTS ?= $(ECO_DIR)/flow/reports
ECO_LOGS ?= $(ECO_DIR)/flow/logs
ECO_HANDOFF := $(ECO_DIR)/flow/handoff
ECO_HANDOFF_FILES := $(patsubst $(HANDOFF)/%,$(ECO_HANDOFF)/%,$(HANDOFF_FILES))

.PHONY: eco-checks eco-layout-checks eco-floorplan-check eco-fourstate eco-fourstate-synth eco-fourstate-final eco-scan-shift \
  eco-handoff abstract-compare abstract-compare-case eco-views-check eco-slack eco-slack-case
eco-checks: eco-layout-checks eco-floorplan-check eco-fourstate eco-fourstate-synth eco-fourstate-final eco-scan-shift \
  abstract-compare-case eco-views-check eco-sdc-check eco-slack eco-slack-case eco-equivalence

eco-views-check: eco-handoff
	python3 checks/views_check.py $(ECO_HANDOFF) $(DESIGN)

eco-sdc-check: eco-handoff
	$(call sdc_check,$(ECO_HANDOFF),$(ECO_DIR)/sdc_check)

# the stage repairs but does not stop on a miss, so its extracted timing is held to zero slack here
eco-slack: $(ECO_RESULTS)/final.odb
	python3 checks/slack_check.py $(ECO_REPORTS)/8_final_timing.rpt

eco-slack-case:
	@if ! python3 checks/slack_check.py tests/cases/slack_negative_hold.rpt > /dev/null; \
	then echo "ok   tests/cases/slack_negative_hold.rpt: the negative hold slack fails"; \
	else echo "MISS tests/cases/slack_negative_hold.rpt: the negative hold slack passed"; exit 1; fi

# clock tree at the slow corner on extracted parasitics (the fast corner reported only), and the threshold share
eco-layout-checks: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.spef
	@mkdir -p $(ECO_LOGS)
	CHECK_DEF=$(CURDIR)/$(ECO_RESULTS)/final.def CHECK_SPEF=$(CURDIR)/$(ECO_RESULTS)/final.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_LOGS)/clock_check.log checks/clock_check.tcl < /dev/null
	CHECK_DEF=$(CURDIR)/$(ECO_RESULTS)/final.def CHECK_SPEF=$(CURDIR)/$(ECO_RESULTS)/final.spef CHECK_CORNER=fast \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_LOGS)/clock_check_fast.log checks/clock_check.tcl < /dev/null
	CHECK_DEF=$(CURDIR)/$(ECO_RESULTS)/final.def \
	  $(OPENROAD) -no_init -no_splash -exit -log $(ECO_LOGS)/cells_check.log checks/cells_check.tcl < /dev/null

# floorplan and scan, with the macros and supply nets compared to the base's routed layout, and the bad cases
# of that comparison; the placed-design run of continuous integration has no base to compare with
ECO_FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_eco_*.tcl))
FLOORPLAN_CASES := $(filter-out $(ECO_FLOORPLAN_CASES),$(FLOORPLAN_CASES))
eco-floorplan-check: $(ECO_RESULTS)/final.def $(FINAL_DEF)
	@mkdir -p $(ECO_LOGS)
	$(MAKE) floorplan-check floorplan-check-cases CHECK_DEF=$(ECO_RESULTS)/final.def \
	  CHECK_BASE_DEF=$(CURDIR)/$(FINAL_DEF) FLOORPLAN_CASES='$(ECO_FLOORPLAN_CASES)' LOGS=$(ECO_LOGS)

# four-state reset simulation on the patched RTL and on the ECO's synthesized netlist
eco-fourstate: $(ECO_DIR)/design.json
	$(call four_state,$(ECO_DIR)/fourstate/rtl,$(addprefix $(ECO_SOURCES)/,$(RTL_SOURCES)))

eco-fourstate-synth: $(ECO_NETLIST)
	$(call four_state,$(ECO_DIR)/fourstate/synth,$(ECO_NETLIST))

eco-fourstate-final: $(ECO_RESULTS)/final.odb
	$(call four_state,$(ECO_DIR)/fourstate/final,$(ECO_RESULTS)/final.v)

# scan shift through every chain of the ECO's final netlist, whose new flops lengthen some chains
eco-scan-shift: $(ECO_RESULTS)/final.v $(ECO_REPORTS)/scan_chains.rpt
	$(call scan_shift,$(ECO_DIR)/scan_shift,$(ECO_RESULTS)/final.v,$(ECO_REPORTS)/scan_chains.rpt)

# hand-off views of the ECO revision, one session a view as for the base
$(ECO_HANDOFF)/views.done: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.spef $(HANDOFF)/model.sdc $(SDC_SHIFT) \
  flow/views.tcl flow/model_margin.py
	@mkdir -p $(@D) $(ECO_LOGS)
	for view in $(VIEW_SESSIONS); do \
	  VIEW=$$view VIEWS_DIR=$(CURDIR)/$(ECO_HANDOFF) RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	  SDC_SHIFT=$(CURDIR)/$(SDC_SHIFT) SDC_MODEL=$(CURDIR)/$(HANDOFF)/model.sdc \
	  $(call layout_stage,flow/views.tcl,$(ECO_LOGS)/view_$$view.log) || exit 1; \
	done
	$(call model_margins,$(ECO_HANDOFF))
	touch $@

$(ECO_HANDOFF)/$(DESIGN).v: $(ECO_RESULTS)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF)/$(DESIGN).spef: $(ECO_RESULTS)/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF)/$(DESIGN).gds: $(ECO_RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

eco-handoff: $(ECO_HANDOFF)/views.done $(ECO_HANDOFF)/$(DESIGN).v $(ECO_HANDOFF)/$(DESIGN).spef \
  $(ECO_HANDOFF)/$(DESIGN).gds
	@for file in $(ECO_HANDOFF_FILES); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# The ECO revision replaces the base in the parent's layout, so its abstract keeps the base's pins and outline,
# and both keep those of the last release, whose table stands for its abstract.
RELEASE_PINS := tests/cases/release_1_2_abstract_pins.txt
abstract-compare: $(HANDOFF)/views.done $(ECO_HANDOFF)/views.done
	python3 checks/abstract_compare.py $(HANDOFF)/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).lef
	python3 checks/abstract_compare.py $(RELEASE_PINS) $(HANDOFF)/$(DESIGN).lef
	python3 checks/abstract_compare.py $(RELEASE_PINS) $(ECO_HANDOFF)/$(DESIGN).lef

# its bad case: a pin moved in a copy of the base's abstract must fail
abstract-compare-case: $(HANDOFF)/views.done
	@mkdir -p $(ECO_LOGS)
	python3 tests/cases/abstract_pin_moved.py $(HANDOFF)/$(DESIGN).lef $(ECO_DIR)/abstract_pin_moved.lef
	@log=$(ECO_LOGS)/abstract_pin_moved.log; \
	if ! python3 checks/abstract_compare.py $(HANDOFF)/$(DESIGN).lef $(ECO_DIR)/abstract_pin_moved.lef > $$log 2>&1 \
	  && grep -q '^FAIL abstract: pin desc_valid' $$log; \
	then echo "ok   tests/cases/abstract_pin_moved.py: $$(grep -m1 '^FAIL' $$log)"; \
	else echo "MISS tests/cases/abstract_pin_moved.py: the compare did not report the moved pin"; exit 1; fi

# the ECO's size from the sign-off report: $(call report_figures,REPORT,FIGURES)
report_figures = python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
  print(sys.argv[1], *(f"{name} {figures[name]:g}" for name in sys.argv[2:]))' $(1) $(2)

# Flat timing of two copies of the hand-off netlist and parasitics in a context top of the NIC, at the three
# corners and in both modes, beside the block alone under its own constraints, for each revision. The views are
# not rebuilt here, so the hand-off must have been made first.
FLAT_DIR := $(BUILD)/flat
STA ?= sta
FLAT_SESSIONS := $(foreach session,alone flat,$(foreach corner,slow typical fast,\
  $(foreach mode,func shift,$(session)_$(corner)_$(mode))))
FLAT_SCRIPTS := checks/flat_timing.tcl checks/context_read.tcl checks/timing_libraries.tcl

# one session, one core: $(call flat_session,HANDOFF,SESSION_CORNER_MODE,FIGURES,CONTEXT,SPEF,CONTEXT_SDC)
flat_session = CHECK_SESSION=$(word 1,$(subst _, ,$(2))) CHECK_CORNER=$(word 2,$(subst _, ,$(2))) \
  CHECK_MODE=$(word 3,$(subst _, ,$(2))) CHECK_FIGURES=$(abspath $(3)) CHECK_NETLIST=$(abspath $(1)/$(DESIGN).v) \
  CHECK_SPEF=$(abspath $(5)) CONTEXT_DIR=$(abspath $(4)) \
  CONTEXT_SDC=$(abspath $(or $(6),tests/cases/nic_context_$(word 3,$(subst _, ,$(2))).sdc)) \
  CHECK_SDC=$(CURDIR)/constraints/pcg_$(word 3,$(subst _, ,$(2))).sdc \
  $(STA) -no_init -no_splash -exit checks/flat_timing.tcl < /dev/null > $(3:.txt=.log) 2>&1 && grep -qx end $(3)

# $(call flat_revision,NAME,HANDOFF)
# A stamp of the views' content stands for them, since their own rules reach back to synthesis.
define flat_revision
$(FLAT_DIR)/$(1)/views.sha: FORCE
	@for file in $(2)/$(DESIGN).v $(2)/$(DESIGN).spef; do test -s $$$$file || { echo "FAIL flat timing: no $$$$file"; exit 1; }; done
	$$(call stamp,$(2)/$(DESIGN).v $(2)/$(DESIGN).spef,echo '$(STA)')

$(FLAT_DIR)/$(1)/context/nic_context.v: $(FLAT_DIR)/$(1)/views.sha tests/cases/nic_context.py
	@mkdir -p $$(@D)
	python3 tests/cases/nic_context.py $(2)/$(DESIGN).v $$(@D)

$(FLAT_DIR)/$(1)/%.txt: $(FLAT_DIR)/$(1)/context/nic_context.v $(FLAT_SCRIPTS) tests/cases/nic_context_func.sdc \
  tests/cases/nic_context_shift.sdc $(SDC_FUNC) $(SDC_SHIFT)
	$$(call flat_session,$(2),$$*,$$@,$(FLAT_DIR)/$(1)/context,$(2)/$(DESIGN).spef) || { tail -3 $$(@:.txt=.log); exit 1; }
endef
$(eval $(call flat_revision,base,$(HANDOFF)))
$(eval $(call flat_revision,eco,$(ECO_HANDOFF)))

FLAT_FIGURES := $(foreach revision,base eco,$(addprefix $(FLAT_DIR)/$(revision)/,$(addsuffix .txt,$(FLAT_SESSIONS))))

.PHONY: flat-timing flat-timing-case
flat-timing:
	$(MAKE) -j 6 $(FLAT_FIGURES)
	python3 checks/flat_compare.py base $(FLAT_DIR)/base eco $(FLAT_DIR)/eco | tee $(FLAT_DIR)/flat_timing.rpt

# bad cases on the base at the slow corner in func mode: a copy's nets without parasitics, clocks left ideal, the
# figures of a session missing, and path reports of the boundary missing or unparsed
FLAT_CASES := $(FLAT_DIR)/cases
flat-timing-case: $(FLAT_DIR)/base/alone_slow_func.txt $(FLAT_DIR)/base/flat_slow_func.txt $(FLAT_DIR)/base/context/nic_context.v
	@mkdir -p $(addprefix $(FLAT_CASES)/,flat_spef_cut flat_clock_ideal flat_figures_missing flat_paths_missing flat_paths_unparsed)
	python3 tests/cases/flat_spef_cut.py $(HANDOFF)/$(DESIGN).spef $(FLAT_CASES)/flat_spef_cut/cut.spef
	python3 tests/cases/flat_clock_ideal.py tests/cases/nic_context_func.sdc $(FLAT_CASES)/flat_clock_ideal/ideal.sdc
	python3 tests/cases/flat_paths_missing.py $(FLAT_DIR)/base/flat_slow_func.txt $(FLAT_CASES)/flat_paths_missing/flat_slow_func.txt
	python3 tests/cases/flat_paths_unparsed.py $(FLAT_DIR)/base/flat_slow_func.txt $(FLAT_CASES)/flat_paths_unparsed/flat_slow_func.txt
	$(call flat_session,$(HANDOFF),flat_slow_func,$(FLAT_CASES)/flat_spef_cut/flat_slow_func.txt,$(FLAT_DIR)/base/context,$(FLAT_CASES)/flat_spef_cut/cut.spef) & cut=$$!; \
	$(call flat_session,$(HANDOFF),flat_slow_func,$(FLAT_CASES)/flat_clock_ideal/flat_slow_func.txt,$(FLAT_DIR)/base/context,$(HANDOFF)/$(DESIGN).spef,$(FLAT_CASES)/flat_clock_ideal/ideal.sdc) & ideal=$$!; \
	wait $$cut; wait $$ideal
	@misses=0; for case in flat_spef_cut:'unannotated driver u_port.*u_core_reset.* with [0-9]* loads' \
	  flat_clock_ideal:'clock clk is not propagated' flat_figures_missing:'flat_slow_func.txt: missing' \
	  flat_paths_missing:'flat u_port0 desc inputs (setup|hold): no path figure' \
	  flat_paths_unparsed:'flat_slow_func.txt: unparsed line .path copy \{u_port0\} scan input hold'; do \
	  name=$${case%%:*}; pattern=$${case#*:}; dir=$(FLAT_CASES)/$$name; \
	  test $$name = flat_figures_missing || cp $(FLAT_DIR)/base/alone_slow_func.txt $$dir/; \
	  if ! python3 checks/flat_compare.py --slow-func base $$dir > $$dir/compare.log 2>&1 && grep -qE "^FAIL .*$$pattern" $$dir/compare.log; \
	  then echo "ok   tests/cases/$$name: $$(grep -m1 -E "^FAIL .*$$pattern" $$dir/compare.log)"; \
	  else echo "MISS tests/cases/$$name: the flat timing did not report the fault"; misses=$$((misses + 1)); fi; \
	done; test $$misses -eq 0

# reset assertion through the synchronizers' clear arcs to the eight handshake outputs, and the release, on the
# hand-off views of both revisions, alone and flat in the context top, at the three corners
# The views are not rebuilt here, so the hand-off must have been made first.
RESET_DIR := $(BUILD)/reset_check
RESET_LIMIT := 943
RESET_CORNERS := slow typical fast
RESET_CASES := $(sort $(wildcard tests/cases/reset_*.tcl))

# the FAIL line that each bad case must give
reset_case_reset_arcs_disabled := no max assertion path from rst_n through the clear arc
reset_case_reset_slow_tree := assertion delay from rst_n to .* above $(RESET_LIMIT) ps

# one session, one thread: $(call reset_session,HANDOFF,SESSION,CORNER,OUTPUT,CONTEXT,EDIT)
reset_session = CHECK_SESSION=$(2) CHECK_CORNER=$(3) CHECK_NETLIST=$(CURDIR)/$(1)/$(DESIGN).v \
  CHECK_SPEF=$(CURDIR)/$(1)/$(DESIGN).spef CHECK_SDC=$(CURDIR)/$(SDC_FUNC) \
  CONTEXT_SDC=$(CURDIR)/tests/cases/nic_context_func.sdc $(if $(5),CONTEXT_DIR=$(CURDIR)/$(5)) CHECK_FIGURES=$(CURDIR)/$(4).txt \
  $(if $(6),CHECK_EDIT=$(CURDIR)/$(6)) \
  $(STA) -no_init -no_splash -threads 1 -exit checks/reset_assertion.tcl < /dev/null > $(4).log 2>&1

# the three corners of both revisions in one session kind, side by side, then their FAIL lines
# $(call reset_sessions,SESSION)
define reset_sessions
sessions=""; \
for revision in base eco; do \
  handoff=$$([ $$revision = base ] && echo $(HANDOFF) || echo $(ECO_HANDOFF)); \
  for corner in $(RESET_CORNERS); do \
    name=$(RESET_DIR)/$$revision/$(1)_$$corner; \
    $(call reset_session,$$handoff,$(1),$$corner,$$name,$(RESET_DIR)/$$revision/context) & sessions="$$sessions $$!:$$name"; \
  done; \
done; \
for session in $$sessions; do \
  wait $${session%%:*}; code=$$?; name=$${session#*:}; \
  grep '^FAIL' $$name.log | sed "s|^|$$name: |"; \
  if [ $$code -ne 0 ] || grep -q '^Error' $$name.log; then \
    echo "FAIL reset check $$name: the session exited with $$code, see $$name.log"; status=1; \
  fi; \
done
endef

RESET_VIEWS := $(foreach dir,$(HANDOFF) $(ECO_HANDOFF),$(dir)/$(DESIGN).v $(dir)/$(DESIGN).spef)

.PHONY: reset-check reset-check-case
reset-check:
	@for file in $(RESET_VIEWS); do test -s $$file || { echo "FAIL reset check: no $$file"; exit 1; }; done
	@mkdir -p $(RESET_DIR)/base/context $(RESET_DIR)/eco/context
	python3 tests/cases/nic_context.py $(HANDOFF)/$(DESIGN).v $(RESET_DIR)/base/context
	python3 tests/cases/nic_context.py $(ECO_HANDOFF)/$(DESIGN).v $(RESET_DIR)/eco/context
	@status=0; start=$$(date +%s); \
	$(call reset_sessions,flat); \
	$(call reset_sessions,alone); \
	echo "reset check sessions: $$(( $$(date +%s) - start )) s"; \
	python3 checks/reset_summary.py $(RESET_LIMIT) $(RESET_DIR)/base $(RESET_DIR)/eco || status=1; \
	exit $$status

# each bad case must make the check fail on the base revision alone at the slow corner, with its own FAIL line
# $(call reset_case_result,CASE), after the sessions, whose ids are the positional parameters
reset_case_result = wait $$1; code=$$?; shift; \
  log=$(RESET_DIR)/cases/$(basename $(notdir $(1))).log; pattern='$(reset_case_$(basename $(notdir $(1))))'; \
  if [ $$code -ne 0 ] && [ -n "$$pattern" ] && grep -qE "^FAIL .*$$pattern" $$log && ! grep -q '^Error' $$log; \
  then echo "ok   $(1): $$(grep -m1 -E "^FAIL .*$$pattern" $$log)"; \
  else echo "MISS $(1): the check did not report the fault"; misses=$$((misses + 1)); fi

reset-check-case:
	@test -s $(HANDOFF)/$(DESIGN).v && test -s $(HANDOFF)/$(DESIGN).spef || { echo "FAIL reset check: no base views"; exit 1; }
	@test -n "$(RESET_CASES)" || { echo "MISS tests/cases/reset_*.tcl: no bad case"; exit 1; }
	@mkdir -p $(RESET_DIR)/cases
	@sessions=""; \
	$(foreach case,$(RESET_CASES),$(call reset_session,$(HANDOFF),alone,slow,$(RESET_DIR)/cases/$(basename $(notdir $(case))),,$(case)) & sessions="$$sessions $$!"; ) \
	set -- $$sessions; misses=0; \
	$(foreach case,$(RESET_CASES),$(call reset_case_result,$(case)); ) \
	test $$misses -eq 0

# timing models against flat timing: the NIC's context top with two copies of the block, read once as the
# hand-off models and once flat (the flat timing's own figures), at each corner in functional mode, on both
# revisions
# The views are not rebuilt here, so the hand-off must have been made first. Each session takes one thread.
MODEL_DIR := $(BUILD)/models
MODEL_CORNERS := slow typical fast
MODEL_SDC := tests/cases/nic_context_model.sdc
MODEL_SCRIPTS := checks/model_timing.tcl checks/context_read.tcl checks/timing_libraries.tcl

# the models read, from the hand-off of each revision
MODEL_LIBS_base ?= $(HANDOFF)
MODEL_LIBS_eco ?= $(ECO_HANDOFF)

# one model session: $(call model_session,MODEL,CORNER,FLAT FIGURES,FIGURES)
model_session = CHECK_CORNER=$(2) CHECK_MODEL=$(abspath $(1)) CHECK_FLAT=$(abspath $(3)) CHECK_FIGURES=$(abspath $(4)) \
  CONTEXT_DIR=$(abspath $(dir $(3))context) CONTEXT_SDC=$(CURDIR)/$(MODEL_SDC) \
  $(STA) -no_init -no_splash -exit checks/model_timing.tcl < /dev/null > $(basename $(4)).log 2>&1 \
  || { tail -5 $(basename $(4)).log; exit 1; }

# The model sessions take seconds and always run, whichever models are read.
$(MODEL_DIR)/base/model_%.txt: $(MODEL_LIBS_base)/$(DESIGN)_%.lib $(FLAT_DIR)/base/flat_%_func.txt $(MODEL_SCRIPTS) \
  $(MODEL_SDC) FORCE
	@mkdir -p $(@D)
	$(call model_session,$<,$*,$(FLAT_DIR)/base/flat_$*_func.txt,$@)

$(MODEL_DIR)/eco/model_%.txt: $(MODEL_LIBS_eco)/$(DESIGN)_%.lib $(FLAT_DIR)/eco/flat_%_func.txt $(MODEL_SCRIPTS) \
  $(MODEL_SDC) FORCE
	@mkdir -p $(@D)
	$(call model_session,$<,$*,$(FLAT_DIR)/eco/flat_$*_func.txt,$@)

MODEL_PAIRS := $(foreach revision,base eco,$(foreach corner,$(MODEL_CORNERS), \
  $(revision):$(corner) $(FLAT_DIR)/$(revision)/flat_$(corner)_func.txt $(MODEL_DIR)/$(revision)/model_$(corner).txt))

.PHONY: model-check model-check-case
model-check: $(filter %.txt,$(MODEL_PAIRS))
	python3 checks/model_compare.py $(MODEL_PAIRS) | tee $(MODEL_DIR)/compare.txt

# bad cases at the slow corner of the base revision: a model whose hold checks read 5 ps better, which must fail
# at the inputs; a model with the clock port's driving cell counted into every arc, and the model as written,
# without its margins, which must fail on hold at the outputs
MODEL_CASES := $(MODEL_DIR)/cases
MODEL_CASE_FAILS := hold_optimistic:input:tests/cases/model_hold_optimistic.py \
  driving_cells:output:tests/cases/model_driving_cells.py written:output:$(MODEL_CASES)/written/$(DESIGN)_slow.lib

# the model written as the hand-off's is, from the functional constraints without set_driving_cell, before margins
$(MODEL_CASES)/written/$(DESIGN)_slow.lib: $(SDC_FUNC) flow/views.tcl FORCE
	@mkdir -p $(@D)
	@test -s $(RESULTS)/final.odb || { echo "FAIL models: no $(RESULTS)/final.odb"; exit 1; }
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(@D)/model.sdc
	VIEW=slow VIEWS_DIR=$(abspath $(@D)) RESULTS_DIR=$(abspath $(RESULTS)) SDC_FUNC=$(CURDIR)/$(SDC_FUNC) \
	  SDC_SHIFT=$(CURDIR)/$(SDC_SHIFT) SDC_MODEL=$(abspath $(@D)/model.sdc) \
	  $(call layout_stage,flow/views.tcl,$(@D)/view_slow.log) > /dev/null || { tail -5 $(@D)/view_slow.log; exit 1; }

$(MODEL_CASES)/%/$(DESIGN)_slow.lib: $(MODEL_LIBS_base)/$(DESIGN)_slow.lib tests/cases/model_%.py FORCE
	@mkdir -p $(@D)
	python3 tests/cases/model_$*.py $< $@

$(MODEL_CASES)/%/model_slow.txt: $(MODEL_CASES)/%/$(DESIGN)_slow.lib $(FLAT_DIR)/base/flat_slow_func.txt \
  $(MODEL_SCRIPTS) $(MODEL_SDC) FORCE
	$(call model_session,$<,slow,$(FLAT_DIR)/base/flat_slow_func.txt,$@)

model-check-case: $(foreach case,$(MODEL_CASE_FAILS),$(MODEL_CASES)/$(firstword $(subst :, ,$(case)))/model_slow.txt)
	@misses=0; for case in $(MODEL_CASE_FAILS); do \
	  IFS=: read -r name side source <<< "$$case"; log=$(MODEL_CASES)/$$name/compare.txt; \
	  python3 checks/model_compare.py base:slow $(FLAT_DIR)/base/flat_slow_func.txt $(MODEL_CASES)/$$name/model_slow.txt \
	    > $$log; code=$$?; \
	  if [ $$code -ne 0 ] && grep -qE "^FAIL base:slow: [a-z]+ $$side hold at .* more optimistic than flat timing" $$log; \
	  then echo "ok   $$source: $$(grep -m1 -E "^FAIL base:slow: [a-z]+ $$side hold" $$log)"; \
	  else echo "MISS $$source: the comparison did not fail on hold at the $${side}s"; misses=$$((misses + 1)); fi; \
	done; test $$misses -eq 0

# rules of the write permission proved on the ECO revision's RTL: the sticky flag of STATUS in the
# configuration decoder, and the lowest hitting way in the translation cache
ECO_PROOFS := $(BUILD)/eco_proofs
ECO_RULES := permission_flag permission_way

# each bad case is a patch on a copy of the ECO revision's RTL, with the rule and the assertion it must fail
ECO_PROOF_CASES := eco_rule_clear_wins:permission_flag:set_and_clear_sets \
  eco_rule_highest_way:permission_way:fault_from_lowest_way

.PHONY: eco-proofs eco-proof-cases
eco-proofs: $(ECO_DIR)/design.json
	@status=0; for rule in $(ECO_RULES); do \
	  checks/eco_rules/prove.sh $$rule $(ECO_SOURCES)/rtl $(ECO_PROOFS)/good || status=1; \
	done; exit $$status

eco-proof-cases: $(ECO_DIR)/design.json
	@misses=0; for case in $(ECO_PROOF_CASES); do \
	  IFS=: read -r name rule property <<< "$$case"; \
	  patch=tests/cases/$$name.patch; work=$(ECO_PROOFS)/$$name; log=$$work/$${rule}_prove/logfile.txt; \
	  rm -rf $$work && mkdir -p $$work && cp -r $(ECO_SOURCES)/rtl $$work/ && \
	  patch -s -p1 -d $$work < $$patch || { echo "MISS $$patch: the patch does not apply"; misses=$$((misses + 1)); continue; }; \
	  checks/eco_rules/prove.sh $$rule $$work/rtl $$work > $$work/prove.txt; \
	  failed=$$(grep -m1 -o "failed assertion [^ ]*\.$$property at [^ ]*" $$log 2>/dev/null); \
	  if grep -q 'DONE (FAIL, rc=' $$log 2>/dev/null && [ -n "$$failed" ]; \
	  then echo "ok   $$patch: $$(grep -m1 -o 'DONE (FAIL.*' $$log) $$failed"; \
	  else echo "MISS $$patch: the proof of $$rule did not fail on $$property"; misses=$$((misses + 1)); fi; \
	done; test $$misses -eq 0

# change of scan_en between shift and capture: the documented window timed on the hand-off views of both
# revisions at both corners, setup and hold at every scan flop and clock gate
# The views are not rebuilt here, so the hand-off must have been made first.
SCAN_ENABLE_DIR := $(abspath $(BUILD)/scan_enable)
SCAN_ENABLE_WINDOW := checks/scan_enable_window.tcl
SCAN_ENABLE_CASES := $(sort $(wildcard tests/cases/scan_enable_*.tcl))

# one corner of one revision, one thread: $(call scan_enable,HANDOFF,CORNER,OUTPUT,EDIT)
scan_enable = CHECK_CORNER=$(2) CHECK_NETLIST=$(abspath $(1)/$(DESIGN).v) CHECK_SPEF=$(abspath $(1)/$(DESIGN).spef) \
  CHECK_SDC=$(CURDIR)/$(SDC_SHIFT) CHECK_WINDOW=$(CURDIR)/$(SCAN_ENABLE_WINDOW) CHECK_REPORT=$(3).rpt \
  $(if $(4),CHECK_EDIT=$(CURDIR)/$(4)) \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit checks/scan_enable_check.tcl < /dev/null > $(3).log 2>&1

SCAN_ENABLE_VIEWS := $(foreach dir,$(HANDOFF) $(ECO_HANDOFF),$(dir)/$(DESIGN).v $(dir)/$(DESIGN).spef)

.PHONY: scan-enable-check scan-enable-check-case
scan-enable-check:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@for file in $(SCAN_ENABLE_VIEWS); do test -s $$file || { echo "FAIL scan enable: no $$file"; exit 1; }; done
	@$(call scan_enable,$(HANDOFF),slow,$(SCAN_ENABLE_DIR)/base_slow) & base_slow=$$!; \
	$(call scan_enable,$(HANDOFF),fast,$(SCAN_ENABLE_DIR)/base_fast) & base_fast=$$!; \
	$(call scan_enable,$(ECO_HANDOFF),slow,$(SCAN_ENABLE_DIR)/eco_slow) & eco_slow=$$!; \
	$(call scan_enable,$(ECO_HANDOFF),fast,$(SCAN_ENABLE_DIR)/eco_fast) & eco_fast=$$!; \
	status=0; for name in base_slow base_fast eco_slow eco_fast; do \
	  wait $${!name}; code=$$?; log=$(SCAN_ENABLE_DIR)/$$name.log; report=$(SCAN_ENABLE_DIR)/$$name.rpt; \
	  grep -E '^(FAIL|clock arrival|setup|hold)' $$log | sed "s/^/$${name%_*} /"; \
	  if [ $$code -ne 0 ] || grep -q '^Error' $$log; then \
	    echo "FAIL scan enable $$name: the session exited with $$code, see $$log"; status=1; \
	  elif [ "$$(tail -1 $$report 2>/dev/null)" != "$${name#*_}: the window holds" ]; then \
	    echo "FAIL scan enable $$name: $$report is missing or incomplete"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "ok   $(SCAN_ENABLE_WINDOW): $$(sed -n 's/^window: //p' $(SCAN_ENABLE_DIR)/base_slow.log), on both revisions"; \
	fi; \
	exit $$status

# each bad case must make the check fail on the base revision at the fast corner, with its own FAIL line
scan_enable_case_scan_enable_at_edge := hold at fast: .* slack -[0-9.]+ ps at .* \(clk\)
scan_enable_case_scan_enable_ref_clk_short := setup at fast: flop SE slack -[0-9.]+ ps at u_batch_timer\.toggle.* \(ref_clk\)

# $(call scan_enable_case,CASE)
scan_enable_case = name=$(SCAN_ENABLE_DIR)/$(basename $(notdir $(1))); pattern='$(scan_enable_case_$(basename $(notdir $(1))))'; \
  $(call scan_enable,$(HANDOFF),fast,$$name,$(1)); code=$$?; \
  if [ $$code -ne 0 ] && [ -n "$$pattern" ] && grep -qE "^FAIL $$pattern" $$name.log && ! grep -q '^Error' $$name.log; \
  then echo "ok   $(1): $$(grep -m1 -E "^FAIL $$pattern" $$name.log)"; \
  else echo "MISS $(1): the check did not report the fault"; misses=$$((misses + 1)); fi

scan-enable-check-case:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@test -n "$(SCAN_ENABLE_CASES)" || { echo "MISS tests/cases/scan_enable_*.tcl: no bad case"; exit 1; }
	@misses=0; \
	$(foreach case,$(SCAN_ENABLE_CASES),$(call scan_enable_case,$(case)); ) \
	test $$misses -eq 0

# continuous integration: bench, coverage and mutants, flow through global placement with its failure conditions,
# equivalence, placement, early sign-off, the floorplan check and the spare report with their bad cases, and the
# proofs of the ECO's rules
CI_FUNCTION := lock,design,bench,coverage,mutants
ci:
	signoff run signoff/pcg.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(SIGNOFF_OUT)/ci
	$(MAKE) flow-ci
	$(MAKE) equivalence
	$(MAKE) place
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-cases
	$(MAKE) spare-report spare-report-case SPARE_DEF=$(RESULTS)/4_gplace.def SPARE_REPORT=$(REPORTS)/spare_report_placed.rpt
	$(MAKE) fourstate
	$(MAKE) scan-shift
	$(MAKE) scan-shift-case
	$(MAKE) eco-proofs eco-proof-cases

# the hand-off read as the NIC's top reads it, on both revisions, and the ECO's rules proved, each with its bad
# cases
HANDOFF_CHECKS := flat-timing flat-timing-case reset-check reset-check-case model-check model-check-case \
  scan-enable-check scan-enable-check-case eco-proofs eco-proof-cases

# SIGNOFF_RECORD=--record writes the figures of both runs to runs/signoff.csv
SIGNOFF_RECORD ?=

# the whole sign-off from a clean checkout: the layout to GDS and the hand-off views, every check of the
# sign-off command, then the project's own scripts and the spare report; then the same for the ECO revision,
# built on the base's spares, with the ECO stage's bad cases and those of the hand-off, its size from the report,
# and the pictures of both; one whole run at a time
.PHONY: signoff
signoff: $(RESULTS)/final.gds $(HANDOFF)/views.done $(addprefix $(HANDOFF)/$(DESIGN),.v .spef .gds)
	status=0; \
	signoff run signoff/pcg.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/pcg || status=1; \
	$(call hold_landing,pcg,$(REPORTS)/hold_landing.rpt) || status=1; \
	$(MAKE) layout-checks layout-check-cases layout-reports fourstate fourstate-synth fourstate-final views-check views-check-case \
	  sdc-check spare-report spare-report-case || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(RESULTS)/final.v || status=1; \
	$(MAKE) eco handoff || status=1; \
	signoff run signoff/pcg_eco.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/pcg_eco || status=1; \
	$(call hold_landing,pcg_eco,$(ECO_REPORTS)/hold_landing.rpt) || status=1; \
	$(MAKE) --keep-going eco-checks eco-spare-report eco-stage-cases || status=1; \
	$(MAKE) --keep-going $(HANDOFF_CHECKS) || status=1; \
	$(MAKE) pictures spare-picture eco-picture || status=1; \
	$(call report_figures,$(SIGNOFF_OUT)/pcg_eco/report.json,cells_added cells_moved nets_rerouted) || status=1; \
	exit $$status
