# ECO REVISION
# The output-interface ECO is a script on the base revision's signed-off
# routed database. Its results go to $(BUILD)/eco, so that one build folder
# holds both revisions. BASE_BUILD=DIR takes the base revision from another
# build folder, which is then only read.
BASE_BUILD ?= $(BUILD)
ECO_REVISION_DIR = $(BUILD)/eco
ECO_REVISION_SDC = constraints/$(TOP)_eco_func.sdc
ECO_REVISION_SIGNOFF = signoff/$(TOP)_eco.toml
ECO_REVISION_START = $(patsubst $(BUILD)/%,$(BASE_BUILD)/%,$(SIGNED_ROUTE))
ECO_REVISION_HINTS = $(patsubst $(BUILD)/%,$(BASE_BUILD)/%,$(SYNTH_DIR))/stages
ECO_REVISION_ROUTE = $(ECO_REVISION_DIR)/5_eco.odb
ECO_REVISION_ROUTE_NETLIST = $(ECO_REVISION_ROUTE:.odb=.v)
ECO_REVISION_SPEF = $(ECO_REVISION_ROUTE:.odb=.spef)
ECO_REVISION_GDS = $(ECO_REVISION_DIR)/6_final.gds
ECO_REVISION_DATABASE = $(ECO_REVISION_DIR)/6_final.odb
ECO_REVISION_NETLIST = $(ECO_REVISION_DIR)/6_final.v
ECO_REVISION_INPUTS = $(ECO_REVISION_START:.odb=.spef) $(ECO_REVISION_SDC) $(BASE_FUNC_SDC) $(FLOW_SHARED)

.PHONY: eco-revision eco-report eco-equivalence eco-signoff eco-checks eco-skew eco-scan-shift eco-slvt eco-handoff

# STAGES
# ECO on the routed database, then the base revision's fill and GDS stage.
# A stage rule takes the function-mode constraints named where it is made,
# so the ECO's own stand in for that one rule.
BASE_FUNC_SDC := $(FUNC_SDC)
FUNC_SDC := $(ECO_REVISION_SDC)
$(eval $(call layout_stage,eco-route,$(ECO_REVISION_ROUTE),eco/stream_pins.tcl,$(ECO_REVISION_START),$(ECO_REVISION_INPUTS)))
FUNC_SDC := $(BASE_FUNC_SDC)
$(eval $(call layout_stage,eco-gds,$(ECO_REVISION_GDS),$(GDS_SCRIPT),$(ECO_REVISION_ROUTE),$(GDS_INPUTS)))

# Files that the stages write beside their results
$(ECO_REVISION_SPEF) $(ECO_REVISION_ROUTE_NETLIST): $(ECO_REVISION_ROUTE)
$(ECO_REVISION_DATABASE) $(ECO_REVISION_NETLIST): $(ECO_REVISION_GDS)

eco-revision: $(ECO_REVISION_GDS)

# REPORT
# Touched cells by class, from the ECO stage, and the clock tree of both
# revisions at both corners. The ECO's session finds the leaves that took
# relocated registers; the base's session measures the same leaves and
# writes the report.
ECO_REPORT = $(ECO_REVISION_DIR)/eco_report.txt
ECO_CLOCK_FIGURES = $(ECO_REVISION_DIR)/clock_figures.tcl

eco-report: $(ECO_REPORT)
	@cat $(ECO_REPORT)

$(ECO_REPORT): $(ECO_REVISION_ROUTE) $(ECO_REVISION_START) eco/clock_compare.tcl $(ECO_REVISION_SDC) $(BASE_FUNC_SDC)
	@echo "eco-report: clock tree of the ECO revision, log in $(ECO_REVISION_DIR)/clock_eco.log"
	@$(PNR_ENV) DATABASE='$(ECO_REVISION_ROUTE)' SPEF='$(ECO_REVISION_SPEF)' FUNC_SDC='$(ECO_REVISION_SDC)' \
		FIGURES='$(ECO_CLOCK_FIGURES)' $(PNR) eco/clock_compare.tcl > $(ECO_REVISION_DIR)/clock_eco.log 2>&1 \
		|| { tail -30 $(ECO_REVISION_DIR)/clock_eco.log; exit 1; }
	@echo "eco-report: clock tree of the base revision, log in $(ECO_REVISION_DIR)/clock_base.log"
	@$(PNR_ENV) DATABASE='$(ECO_REVISION_START)' SPEF='$(ECO_REVISION_START:.odb=.spef)' FUNC_SDC='$(BASE_FUNC_SDC)' \
		COMPARE='$(ECO_CLOCK_FIGURES)' CELLS='$(ECO_REVISION_DIR)/eco_cells.txt' REPORT='$@' \
		$(PNR) eco/clock_compare.tcl > $(ECO_REVISION_DIR)/clock_base.log 2>&1 \
		|| { tail -30 $(ECO_REVISION_DIR)/clock_base.log; exit 1; }

# EQUIVALENCE
# The ECO stage's netlist, before fill, against the RTL
$(eval $(call content_stamp,eco_equivalence,$(ECO_REVISION_ROUTE_NETLIST) $(EQUIV_INPUTS),$(EQUIV_ENV) $(EQUIV) $(TOOL_VERSIONS)))
$(STAMPS)/eco_equivalence.sha: | $(ECO_REVISION_ROUTE_NETLIST)

eco-equivalence: $(ECO_REVISION_DIR)/equivalence/passed

$(ECO_REVISION_DIR)/equivalence/passed: $(STAMPS)/eco_equivalence.sha
	$(EQUIV_ENV) $(EQUIV) $(ECO_REVISION_ROUTE_NETLIST) $(@D) --hints $(ECO_REVISION_HINTS)
	touch $@

# SIGN-OFF
# The ECO's own configuration, then the project's own checks that read the
# layout; either failing fails.
eco-signoff: $(ECO_REVISION_GDS)
	@status=0; \
	signoff run $(ECO_REVISION_SIGNOFF) -D build=$(BUILD) -D base=$(BASE_BUILD) --out $(ECO_REVISION_DIR)/signoff/all \
		-j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	exit $$status

eco-checks: eco-skew eco-scan-shift eco-slvt

eco-skew: $(ECO_REVISION_ROUTE)
	$(PNR_ENV) DATABASE=$(ECO_REVISION_ROUTE) SPEF=$(ECO_REVISION_SPEF) FUNC_SDC=$(ECO_REVISION_SDC) \
		$(PNR) scripts/clock_skew.tcl

eco-scan-shift: $(ECO_REVISION_GDS)
	python3 scripts/scan_shift.py --out $(ECO_REVISION_DIR)/checks/scan_shift $(ECO_REVISION_NETLIST)

eco-slvt: $(ECO_REVISION_GDS)
	python3 scripts/slvt_share.py $(ECO_REVISION_NETLIST)

# HAND-OFF VIEWS
# The same views as the base revision's, from the ECO's final database, in a
# folder of their own
ECO_HANDOFF_DIR = $(ECO_REVISION_DIR)/handoff
ECO_HANDOFF_VIEWS = $(addprefix $(ECO_HANDOFF_DIR)/$(TOP),.gds .lef _slow.lib _fast.lib .v .spef .sdc)
$(ECO_HANDOFF_VIEWS): HANDOFF_DIR = $(ECO_HANDOFF_DIR)
$(ECO_HANDOFF_VIEWS): FINAL_DATABASE = $(ECO_REVISION_DATABASE)
$(ECO_HANDOFF_VIEWS): FINAL_SPEF = $(ECO_REVISION_SPEF)
$(ECO_HANDOFF_VIEWS): FUNC_SDC = $(ECO_REVISION_SDC)
$(ECO_HANDOFF_VIEWS): THREADS = $(HANDOFF_THREADS)

eco-handoff: $(ECO_HANDOFF_VIEWS)
	@ls -l $^

$(ECO_HANDOFF_DIR)/$(TOP).gds: $(ECO_REVISION_GDS)
$(ECO_HANDOFF_DIR)/$(TOP).v: $(ECO_REVISION_NETLIST)
$(ECO_HANDOFF_DIR)/$(TOP).spef: $(ECO_REVISION_SPEF)
$(ECO_HANDOFF_DIR)/$(TOP).gds $(ECO_HANDOFF_DIR)/$(TOP).v $(ECO_HANDOFF_DIR)/$(TOP).spef:
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/$(TOP)_%.lib: $(ECO_REVISION_DATABASE) $(ECO_REVISION_SPEF) $(ECO_REVISION_SDC) $(BASE_FUNC_SDC) flow/handoff.tcl
	@mkdir -p $(@D)
	@echo "eco-handoff: $* timing view, log in $(ECO_HANDOFF_DIR)/$*.log"
	@$(call HANDOFF_SESSION,$*)

$(ECO_HANDOFF_DIR)/$(TOP).lef $(ECO_HANDOFF_DIR)/$(TOP).sdc &: $(ECO_REVISION_DATABASE) $(ECO_REVISION_SPEF) $(ECO_REVISION_SDC) $(BASE_FUNC_SDC) flow/handoff.tcl
	@mkdir -p $(@D)
	@echo "eco-handoff: abstract and constraints, log in $(ECO_HANDOFF_DIR)/layout.log"
	@$(call HANDOFF_SESSION,layout)
