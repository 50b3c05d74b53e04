# ----------------------------------------------------------------------
# pnr.mk    Layout stages run with laypnr
# ----------------------------------------------------------------------

PNR         ?= laypnr
PNR_FLAGS   ?= -no_splash -exit
FLOW_DIR    ?= $(BUILD_DIR)/flow
LOG_DIR     ?= $(FLOW_DIR)/logs
REPORT_DIR  ?= $(FLOW_DIR)/reports

export RESULTS_DIR := $(RESULT_DIR)
export REPORTS_DIR := $(REPORT_DIR)

FLOOR_TCL   := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
               flow/pdn.tcl flow/scan.tcl
PLACE_TCL   := flow/setup.tcl flow/place.tcl flow/scan.tcl
GRT_TCL     := flow/setup.tcl flow/grt.tcl

# Runs one stage script and keeps its log; the stage fails with the tool.
define run_stage
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log
endef

.PHONY: floorplan place grt

floorplan: $(RESULT_DIR)/2_floorplan.odb
place:     $(RESULT_DIR)/3_place.odb
grt:       $(RESULT_DIR)/4_grt.odb

$(RESULT_DIR)/2_floorplan.odb: $(RESULT_DIR)/1_synth.v $(FUNC_SDC) $(FLOOR_TCL)
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

$(RESULT_DIR)/3_place.odb: $(RESULT_DIR)/2_floorplan.odb $(FUNC_SDC) $(PLACE_TCL)
	$(call run_stage,flow/place.tcl,3_place)

$(RESULT_DIR)/4_grt.odb: $(RESULT_DIR)/3_place.odb $(GRT_TCL)
	$(call run_stage,flow/grt.tcl,4_grt)

$(RESULT_DIR)/2_floorplan.def: $(RESULT_DIR)/2_floorplan.odb
$(RESULT_DIR)/3_place.def $(RESULT_DIR)/3_place.v: $(RESULT_DIR)/3_place.odb
