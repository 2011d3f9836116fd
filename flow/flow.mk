# LAYOUT STAGES
# floorplan -> pdn (scan swap, power grid) -> place (scan stitch)
PNR_ENV += PLATFORM_DIR='$(KIT_DIR)' SIGNOFF_LIMITS='$(SIGNOFF_LIMITS)'

# The base revision is repaired to the ECO revision's stream port budgets,
# which are the tighter, so that the ECO finds its setup slack in place
REPAIR_SDC = constraints/$(TOP)_eco_func.sdc
PNR_ENV += REPAIR_SDC='$(REPAIR_SDC)'

# FLOW_DIR=DIR runs a copy of these scripts, for trials of other settings
FLOW_DIR ?= flow
PNR_DIR ?= $(BUILD)/pnr
FLOORPLAN_RESULT ?= $(PNR_DIR)/1_floorplan.odb
PDN_RESULT ?= $(PNR_DIR)/2_pdn.odb
PLACE_RESULT ?= $(PNR_DIR)/3_place.odb
PLACE_DEF ?= $(PNR_DIR)/3_place.def
FLOW_SHARED ?= $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/common.tcl
FLOORPLAN_SCRIPT ?= $(FLOW_DIR)/floorplan.tcl
PLACE_INPUTS ?= $(FUNC_SDC) $(REPAIR_SDC) $(FLOW_SHARED) $(FLOW_DIR)/scan_stitch.tcl $(SIGNOFF_LIMITS)
CTS_INPUTS = $(FUNC_SDC) $(REPAIR_SDC) $(FLOW_SHARED) flow/scan_restitch.tcl
ROUTE_INPUTS = $(FUNC_SDC) $(REPAIR_SDC) $(FLOW_SHARED)
PDN_INPUTS = $(FLOW_SHARED) $(FLOW_DIR)/scan_swap.tcl
SIGNOFF_LIMITS = signoff/$(TOP).limits.toml

FLOW_OWN_STAGES = place gds
$(eval $(call layout_stage,pdn,$(PDN_RESULT),$(FLOW_DIR)/pdn.tcl,$(FLOORPLAN_RESULT),$(PDN_INPUTS)))
$(eval $(call layout_stage,place,$(PLACE_RESULT),$(FLOW_DIR)/place.tcl,$(PDN_RESULT),$(PLACE_INPUTS)))

# The GDS stage also runs the merge and the picture scripts
GDS_INPUTS = $(FLOW_SHARED) flow/gds_merge.py flow/picture.tcl

# route -> eco (port buffers, electrical repair on the routed database)
# -> power (threshold swaps on slack to spare) -> gds
ROUTE_RESULT ?= $(PNR_DIR)/5_route.odb
ECO_RESULT ?= $(PNR_DIR)/5_1_eco.odb
POWER_RESULT ?= $(PNR_DIR)/5_3_power.odb
GDS_RESULT ?= $(PNR_DIR)/6_final.gds
GDS_SCRIPT ?= $(FLOW_DIR)/gds.tcl
ECO_INPUTS = $(FUNC_SDC) $(REPAIR_SDC) $(FLOW_SHARED)
POWER_INPUTS = $(FUNC_SDC) $(REPAIR_SDC) $(FLOW_SHARED)
# The routed database that power recovery starts from, the last stage before it
POWER_START ?= $(ECO_RESULT)
$(eval $(call layout_stage,eco,$(ECO_RESULT),$(FLOW_DIR)/eco.tcl,$(ROUTE_RESULT),$(ECO_INPUTS)))
$(eval $(call layout_stage,power,$(POWER_RESULT),$(FLOW_DIR)/power_recover.tcl,$(POWER_START),$(POWER_INPUTS)))
$(eval $(call layout_stage,gds,$(GDS_RESULT),$(GDS_SCRIPT),$(POWER_RESULT),$(GDS_INPUTS)))
# The routed database and extraction that the checks and the hand-off read
SIGNED_ROUTE = $(POWER_RESULT)

# FLOORPLAN CHECK
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(PLACE_DEF) --floorplan-def $(FLOORPLAN_RESULT:.odb=.def) \
	--settings $(FLOW_DIR)/settings.tcl --lef $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)

# PICTURE
# The layout tool draws none, so OpenROAD renders the placed DEF.
PICTURE_ENV = TOP='$(TOP)' TECH_LEF='$(TECH_LEF)' STD_LEFS='$(STD_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	STAGE_INPUT='$(PLACE_DEF)' STAGE_RESULT='$(PNR_DIR)/place.png' QT_QPA_PLATFORM=offscreen

place-picture: $(PNR_DIR)/place.png
$(PNR_DIR)/place.png: $(PLACE_DEF) flow/picture.tcl
	$(PICTURE_ENV) openroad -exit -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
.PHONY: pdn place-picture
