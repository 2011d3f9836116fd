# SYNTHESIS, PLACE AND ROUTE, SIMULATION, EQUIVALENCE
# The Makefile and the flow scripts use only the variables below.

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(KIT_DIR)/lib/NLDM

# KIT VIEWS
# Slow corner, LVT first (it sets the units), then SLVT, then the macros
STD_LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
STD_LIBS = $(foreach flavour,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavour),$(STD_LIB_GROUPS))))
# Holds only the input driver that the constraints name
DRIVER_LIB = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
STD_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
KIT_VIEWS = $(STD_LIBS) $(DRIVER_LIB) $(MACRO_LIBS) $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)

# COMMANDS
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
PNR = laypnr -exit -no_splash -threads $(THREADS)
SIM = poppy sim
EQUIV_SCRIPT = tools/eqcheck.py
EQUIV = python3 $(EQUIV_SCRIPT)

# VERSIONS
# Part of every stage's content stamp, so a new tool reruns the stage
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1; \
	eqcheck --version 2>/dev/null | head -1; poppy --version 2>/dev/null | head -1; sha256sum tools/pnr_hooks.tcl)

# SYNTHESIS ENVIRONMENT
# tools/synth.tcl reads its inputs from these
SYNTH_ENV = TOP='$(TOP)' SYNTH_DIR='$(SYNTH_DIR)' RTL_FILES='$(RTL_FILES)' SDC='$(FUNC_SDC)' \
	STD_LIBS='$(STD_LIBS)' DRIVER_LIB='$(DRIVER_LIB)' MACRO_LIBS='$(MACRO_LIBS)' \
	LEFS='$(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)' THREADS='$(THREADS)'

# EQUIVALENCE ENVIRONMENT
EQUIV_ENV = TOP='$(TOP)' RTL_FILES='$(RTL_FILES)' STD_LIBS='$(STD_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
	THREADS='$(THREADS)'

# PLACE AND ROUTE ENVIRONMENT
# Flow scripts read the kit's views from these
# Flow scripts call the tool's own options only through the procedures of
# PNR_HOOKS
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_ENV = TOP='$(TOP)' STD_LIBS='$(STD_LIBS)' DRIVER_LIB='$(DRIVER_LIB)' MACRO_LIBS='$(MACRO_LIBS)' \
	TECH_LEF='$(TECH_LEF)' STD_LEFS='$(STD_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' THREADS='$(THREADS)' \
	PNR_HOOKS='$(PNR_HOOKS)'
