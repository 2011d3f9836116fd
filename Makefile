TOP = manatee_ddc
BUILD ?= build
THREADS ?= 8
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64

DESIGN = design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
FUNC_SDC = constraints/$(TOP)_func.sdc
SHIFT_SDC = constraints/$(TOP)_shift.sdc
SIGNOFF_CONFIG = signoff/$(TOP).toml
STAMPS = $(BUILD)/stamps

# A netlist made elsewhere may stand in for synthesis: SYNTH_NETLIST=FILE
SYNTH_DIR = $(BUILD)/synth
SYNTH_RESULT = $(SYNTH_DIR)/$(TOP).v
SYNTH_NETLIST ?= $(SYNTH_RESULT)

include tools/tools.mk

.PHONY: hold-cells readme-picture all model synth floorplan place cts route gds bench bench-fourstate nco-bench unit-tests early checks skew scan-shift fourstate slvt utilization equivalence equivalence-synth floorplan-check signoff signoff-base ci clean FORCE
.DELETE_ON_ERROR:

all: gds

# CONTENT STAMPS
# A stamp changes only when the content of its inputs or its settings
# changes, so a stage reruns on a real change and not on a touched file.
# $(call content_stamp,NAME,FILES,SETTINGS)
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do test -f $$$$file || { echo "$(1): missing input $$$$file"; exit 1; }; done
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(subst ','',$(3))'; } > $$$$new; \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# LAYOUT STAGES
# $(call layout_stage,NAME,RESULT,SCRIPT,INPUT,MORE_INPUTS)
# The script runs in the place and route tool. It reads STAGE_INPUT, the
# result of the stage before, and writes RESULT (STAGE_RESULT) and whatever
# else it wants into the same folder (STAGE_DIR).
define layout_stage
$(call content_stamp,$(1),$(4) $(3) $(5),$(PNR_ENV) $(PNR) $(TOOL_VERSIONS))
$(STAMPS)/$(1).sha: | $(4)
$(2): $(STAMPS)/$(1).sha
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "$(1): $(3), log in $$(@D)/$(1).log"
	@$(PNR_ENV) STAGE_INPUT='$(4)' STAGE_RESULT='$$@' STAGE_DIR='$$(@D)' FUNC_SDC='$(FUNC_SDC)' SHIFT_SDC='$(SHIFT_SDC)' \
		$(PNR) $(3) > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
	@test -f $$@ || { echo "$(1): $(3) did not write $$@"; exit 1; }
$(1): $(2)
endef

# FLOW SETTINGS
# flow/flow.mk may set the results, scripts and inputs below, add stages with
# layout_stage, or list in FLOW_OWN_STAGES the stages whose rules it writes.
-include flow/flow.mk

PNR_DIR ?= $(BUILD)/pnr
FLOORPLAN_RESULT ?= $(PNR_DIR)/1_floorplan.odb
PLACE_RESULT ?= $(PNR_DIR)/3_place.odb
PLACE_DEF ?= $(PNR_DIR)/3_place.def
PLACE_NETLIST ?= $(PNR_DIR)/3_place.v
CTS_RESULT ?= $(PNR_DIR)/4_cts.odb
ROUTE_RESULT ?= $(PNR_DIR)/5_route.odb
GDS_RESULT ?= $(PNR_DIR)/6_final.gds

FLOW_SHARED ?= $(wildcard flow/settings*.tcl flow/common*.tcl)
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PLACE_SCRIPT ?= flow/place.tcl
CTS_SCRIPT ?= flow/cts.tcl
ROUTE_SCRIPT ?= flow/route.tcl
GDS_SCRIPT ?= flow/gds.tcl
FLOORPLAN_INPUTS ?= $(FUNC_SDC) $(FLOW_SHARED)
PLACE_INPUTS ?= $(FUNC_SDC) $(FLOW_SHARED)
CTS_INPUTS ?= $(FUNC_SDC) $(FLOW_SHARED) flow/scan_restitch.tcl
ROUTE_INPUTS ?= $(FUNC_SDC) $(FLOW_SHARED)
GDS_INPUTS ?= $(FLOW_SHARED)

FLOORPLAN_CHECK ?= python3 scripts/check_floorplan.py $(PLACE_DEF)
SIGNOFF_DEPS ?= $(GDS_RESULT)
# The last routed database, with its extraction beside it
SIGNED_ROUTE ?= $(ROUTE_RESULT)
MODEL_COMMAND ?= python3 model/run.py
FLOW_OWN_STAGES ?=

# $(call default_stage,NAME,RESULT,SCRIPT,INPUT,MORE_INPUTS)
default_stage = $(if $(filter $(1),$(FLOW_OWN_STAGES)),,$(eval $(call layout_stage,$(1),$(2),$(3),$(4),$(5))))
$(call default_stage,floorplan,$(FLOORPLAN_RESULT),$(FLOORPLAN_SCRIPT),$(SYNTH_NETLIST),$(FLOORPLAN_INPUTS))
$(call default_stage,place,$(PLACE_RESULT),$(PLACE_SCRIPT),$(FLOORPLAN_RESULT),$(PLACE_INPUTS))
$(call default_stage,cts,$(CTS_RESULT),$(CTS_SCRIPT),$(PLACE_RESULT),$(CTS_INPUTS))
$(call default_stage,route,$(ROUTE_RESULT),$(ROUTE_SCRIPT),$(CTS_RESULT),$(ROUTE_INPUTS))
$(call default_stage,gds,$(GDS_RESULT),$(GDS_SCRIPT),$(ROUTE_RESULT),$(GDS_INPUTS))

# The placed DEF and netlist come with the placed database
$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_RESULT)

# MODEL
model:
	@test -f model/run.py || { echo "model: model/run.py is missing, so there is no reference model to run"; exit 1; }
	$(MODEL_COMMAND)

# SYNTHESIS
$(eval $(call content_stamp,synth,$(DESIGN) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_ENV) $(SYNTH) $(TOOL_VERSIONS)))

synth: $(SYNTH_RESULT)

$(SYNTH_RESULT): $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, $(DESIGN) is missing or lists none"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	python3 flow/cell_count.py $@ > $(SYNTH_DIR)/cell_count.txt
	@cat $(SYNTH_DIR)/cell_count.txt

# EQUIVALENCE
# The last netlist of the flow through placement, or the synthesized one
EQUIV_INPUTS = $(DESIGN) $(RTL_FILES) $(EQUIV_SCRIPT) tools/tools.mk
$(eval $(call content_stamp,equivalence_place,$(PLACE_NETLIST) $(EQUIV_INPUTS),$(EQUIV_ENV) $(EQUIV) $(TOOL_VERSIONS)))
$(eval $(call content_stamp,equivalence_synth,$(SYNTH_NETLIST) $(EQUIV_INPUTS),$(EQUIV_ENV) $(EQUIV) $(TOOL_VERSIONS)))
$(STAMPS)/equivalence_place.sha: | $(PLACE_NETLIST)
$(STAMPS)/equivalence_synth.sha: | $(SYNTH_NETLIST)

equivalence: $(BUILD)/equivalence/place/passed
equivalence-synth: $(BUILD)/equivalence/synth/passed

$(BUILD)/equivalence/place/passed: $(STAMPS)/equivalence_place.sha
	$(EQUIV_ENV) $(EQUIV) $(PLACE_NETLIST) $(@D) --hints $(SYNTH_DIR)/stages
	touch $@

$(BUILD)/equivalence/synth/passed: $(STAMPS)/equivalence_synth.sha
	$(EQUIV_ENV) $(EQUIV) $(SYNTH_NETLIST) $(@D) --hints $(SYNTH_DIR)/stages
	touch $@

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench -j $(THREADS)

# The same bench in the four-state simulator, every run of design.json, with
# the checkers of the predict banks' and the engine's enables bound inside
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')
BENCH_SIM_FILES = $(RTL_FILES) $(foreach macro,$(MACROS),models/$(macro).sv) tb/fourstate/ICGx1_ASAP7_75t_L.sv tb/manatee_ddc_tb.sv \
	tb/manatee_ddc_enable_checks.sv

bench-fourstate:
	@mkdir -p $(BUILD)/bench_fourstate
	@printf '%s\n' $(BENCH_SIM_FILES) > $(BUILD)/bench_fourstate/files.f
	@status=0; for run in $(BENCH_RUNS); do \
		$(SIM) -f $(BUILD)/bench_fourstate/files.f --top manatee_ddc_tb --seed 1 +test=$$run +period_ns=0.909 \
			> $(BUILD)/bench_fourstate/$$run.log 2>&1; \
		if [ $$? -eq 0 ] && tail -5 $(BUILD)/bench_fourstate/$$run.log | grep -q '^BENCH PASS'; then echo "$$run: BENCH PASS"; \
		else echo "$$run: BENCH FAIL, see $(BUILD)/bench_fourstate/$$run.log"; status=1; fi; \
	done; exit $$status

# The NCO alone against a model of its subbands, in the four-state
# simulator. NCO_SOURCE may name another copy of the NCO to try.
NCO_SOURCE ?= rtl/ddc_nco.sv
NCO_BENCH_FILES = rtl/ddc_clock_gate.sv tb/fourstate/ICGx1_ASAP7_75t_L.sv $(NCO_SOURCE) tests/nco/ddc_nco_bench.sv

nco-bench:
	@mkdir -p $(BUILD)/nco_bench
	@printf '%s\n' $(NCO_BENCH_FILES) > $(BUILD)/nco_bench/files.f
	@$(SIM) -f $(BUILD)/nco_bench/files.f --top ddc_nco_bench --seed 1 > $(BUILD)/nco_bench/run.log 2>&1; \
	if [ $$? -eq 0 ] && tail -3 $(BUILD)/nco_bench/run.log | grep -q '^NCO BENCH PASS'; then tail -2 $(BUILD)/nco_bench/run.log; \
	else tail -30 $(BUILD)/nco_bench/run.log; echo "NCO BENCH FAIL, see $(BUILD)/nco_bench/run.log"; exit 1; fi

# Self-tests of the model and of the project's own checks
unit-tests:
	python3 -m pytest -q tests

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff/early -j $(THREADS)

# The whole sign-off of both revisions. The base revision is built first,
# then the ECO revision from the base's routed database (eco/eco.mk); the two
# sign-offs then run one after the other, SIGNOFF_THREADS cores each, and
# each is followed by the project's own checks of what it does not measure,
# on the same layout. Side by side they do not fit in the machine's 47 GB:
# the kernel stopped one with other work beside them (release1), and again
# with nothing else running (rel11, whose ECO sign-off's main process held
# 13.7 GB). Their output goes to a log each, printed when both are done.
# Every part runs even when another failed, and any failing fails.
SIGNOFF_PARTS = signoff-base eco-signoff

signoff:
	@$(MAKE) --no-print-directory $(SIGNOFF_DEPS)
	@$(MAKE) --no-print-directory eco-revision
	@mkdir -p $(BUILD)/signoff
	@for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory $$part > $(BUILD)/signoff/$$part.log 2>&1; \
		echo $$? > $(BUILD)/signoff/$$part.status; \
	done
	@status=0; for part in $(SIGNOFF_PARTS); do \
		echo "=== $$part"; cat $(BUILD)/signoff/$$part.log; \
		if [ "$$(cat $(BUILD)/signoff/$$part.status)" = 0 ]; then echo "=== $$part passed"; \
		else echo "=== $$part FAILED"; status=1; fi; \
	done; exit $$status

signoff-base: $(SIGNOFF_DEPS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/all -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

SIGNOFF_THREADS ?= 4
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
FINAL_DEF ?= $(PNR_DIR)/6_final.def
FINAL_NETLIST ?= $(PNR_DIR)/6_final.v
CHECKS_DIR = $(BUILD)/checks

checks: skew scan-shift fourstate slvt utilization

skew: $(SIGNED_ROUTE)
	$(PNR_ENV) DATABASE=$(SIGNED_ROUTE) SPEF=$(SIGNED_ROUTE:.odb=.spef) FUNC_SDC=$(FUNC_SDC) \
		$(PNR) scripts/clock_skew.tcl

scan-shift: $(GDS_RESULT)
	python3 scripts/scan_shift.py --out $(CHECKS_DIR)/scan_shift $(FINAL_NETLIST)

fourstate:
	python3 scripts/fourstate_check.py --out $(CHECKS_DIR)/fourstate

slvt: $(GDS_RESULT)
	python3 scripts/slvt_share.py $(FINAL_NETLIST)

# Starting utilization is judged where the plan sets it, at the floorplan
utilization: $(FLOORPLAN_RESULT)
	python3 scripts/utilization.py --lef $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS) --target 53 \
		$(FLOORPLAN_RESULT:.odb=.def)

# Hold cells of the routed database, by the pin that each finally drives
hold-cells: $(GDS_RESULT)
	$(PNR_ENV) DATABASE=$(FINAL_DATABASE) $(PNR) scripts/hold_cells.tcl

# Standard-cell power of the routed database at SS, by unit, cell group and
# register group, with the workload's activity from sign-off's run
.PHONY: power-table
ACTIVITY ?= $(BUILD)/signoff/all/activity/activity.tcl
REPORT ?= $(BUILD)/signoff/all/report.json

power-table: $(SIGNED_ROUTE)
	@mkdir -p $(CHECKS_DIR)
	$(PNR_ENV) DATABASE=$(SIGNED_ROUTE) SPEF=$(SIGNED_ROUTE:.odb=.spef) FUNC_SDC=$(FUNC_SDC) ACTIVITY=$(ACTIVITY) \
		REPORT=$(REPORT) OUT=$(CHECKS_DIR)/power_table.txt $(PNR) scripts/power_table.tcl
	@cat $(CHECKS_DIR)/power_table.txt

floorplan-check: $(PLACE_DEF)
	$(FLOORPLAN_CHECK)

# BASE PIN TABLE
# doc/base_stream_pins.txt is generated: the stream pins of the base's routed
# DEF, in the order that both revisions keep
STREAM_PINS = m_axis_tready m_axis_tvalid m_axis_tlast $(foreach bit,$(shell seq 0 127),'m_axis_tdata[$(bit)]')
.PHONY: base-pin-table

base-pin-table: $(SIGNED_ROUTE)
	python3 scripts/pin_table.py $(SIGNED_ROUTE:.odb=.def) --pins $(STREAM_PINS) --source "make base-pin-table" \
		> doc/base_stream_pins.txt

# README PICTURE
# doc/images/layout.png is generated: the routed picture of the run named by
# BUILD, scaled to 640 pixels wide and reduced to 64 colours
readme-picture: $(GDS_RESULT)
	convert $(PNR_DIR)/final.png -resize 640x -colors 64 doc/images/layout.png

# HAND-OFF VIEWS
# The final database's GDS, abstract, Liberty at both corners, netlist,
# parasitics and constraints, for the chip's integration
HANDOFF_DIR = $(BUILD)/handoff
FINAL_DATABASE ?= $(PNR_DIR)/6_final.odb
FINAL_SPEF ?= $(SIGNED_ROUTE:.odb=.spef)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc)
HANDOFF_ENV = FINAL_DATABASE='$(FINAL_DATABASE)' FINAL_SPEF='$(FINAL_SPEF)' FUNC_SDC='$(FUNC_SDC)' \
	SHIFT_SDC='$(SHIFT_SDC)' HANDOFF_DIR='$(HANDOFF_DIR)'

# The thread count is part of every stage's stamp, so the views take their
# own (HANDOFF_THREADS=N), which reruns no stage.
HANDOFF_THREADS := $(THREADS)
$(HANDOFF_VIEWS): THREADS = $(HANDOFF_THREADS)

$(FINAL_DATABASE) $(FINAL_NETLIST): $(GDS_RESULT)
$(FINAL_SPEF): $(SIGNED_ROUTE)

# Both revisions' views: the base's here, the ECO's in eco/eco.mk. Each
# revision's slow and fast timing views are then compared
# (scripts/view_check.py): the fast view's clock-to-output delays must be
# the fast corner's, not the slow one's.
.PHONY: handoff base-handoff
handoff: base-handoff eco-handoff

base-handoff: $(HANDOFF_VIEWS)
	@ls -l $^
	python3 scripts/view_check.py $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib

$(HANDOFF_DIR)/$(TOP).gds: $(GDS_RESULT)
$(HANDOFF_DIR)/$(TOP).v: $(FINAL_NETLIST)
$(HANDOFF_DIR)/$(TOP).spef: $(FINAL_SPEF)
$(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef:
	@mkdir -p $(@D)
	cp $< $@

# One session for each corner's timing view, one for the abstract and the
# function-mode constraints, and one for the shift-mode constraints
HANDOFF_SESSION = $(PNR_ENV) $(HANDOFF_ENV) HANDOFF_VIEW=$(1) $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$(1).log 2>&1 \
	|| { tail -30 $(HANDOFF_DIR)/$(1).log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINAL_DATABASE) $(FINAL_SPEF) $(FUNC_SDC) flow/handoff.tcl
	@mkdir -p $(@D)
	@echo "handoff: $* timing view, log in $(HANDOFF_DIR)/$*.log"
	@$(call HANDOFF_SESSION,$*)

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_func.sdc &: $(FINAL_DATABASE) $(FINAL_SPEF) $(FUNC_SDC) flow/handoff.tcl
	@mkdir -p $(@D)
	@echo "handoff: abstract and function-mode constraints, log in $(HANDOFF_DIR)/layout.log"
	@$(call HANDOFF_SESSION,layout)

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(FINAL_DATABASE) $(FINAL_SPEF) $(SHIFT_SDC) flow/handoff.tcl
	@mkdir -p $(@D)
	@echo "handoff: shift-mode constraints, log in $(HANDOFF_DIR)/shift.log"
	@$(call HANDOFF_SESSION,shift)

# CONTINUOUS INTEGRATION
# The bench runs beside the flow, and the checks of the placed design run
# side by side once placement is done. Every step runs even after another
# failed; its log is printed whole, and the last line counts the steps.
CI_DIR = $(BUILD)/ci
CI_STEPS = unit-tests nco-bench bench bench-fourstate place equivalence early floorplan-check
CI_AFTER_PLACE = equivalence early floorplan-check
CI_JOBS ?= 4

$(CI_DIR)/%.status:
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; echo $$? > $@

$(foreach step,$(CI_AFTER_PLACE),$(CI_DIR)/$(step).status): $(CI_DIR)/place.status

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(foreach step,$(CI_STEPS),$(CI_DIR)/$(step).status)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		cat $(CI_DIR)/$$step.log; \
		if [ "$$(cat $(CI_DIR)/$$step.status)" = 0 ]; then passed=$$((passed + 1)); echo "=== $$step passed"; \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/equivalence $(BUILD)/signoff $(STAMPS)

# ECO REVISION
include eco/eco.mk
