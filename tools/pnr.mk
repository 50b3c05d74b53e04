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

# laypnr builds a latency set on a clock pin as skew only when asked;
# flow/cts.tcl uses it for the SRAM clock lead.
export CTS_ARGS    ?= -latency_as_skew

# laypnr notes on every SDC read once a mode has two scenes (STA-1556),
# and on reading a mode before its scenes are defined (STA-3373). Neither
# touches a constraint, so flow/setup.tcl lets them pass.
export SDC_HARMLESS_WARNINGS ?= STA-1556 STA-3373

SHIFT_SDC   := constraints/$(DESIGN).shift.sdc
CAPTURE_SDC := constraints/$(DESIGN).capture.sdc
FLOOR_TCL   := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
               flow/pdn.tcl flow/scan.tcl
PLACE_TCL   := flow/setup.tcl flow/place.tcl flow/scan.tcl
GRT_TCL     := flow/setup.tcl flow/grt.tcl
CTS_TCL     := flow/setup.tcl flow/cts.tcl
ROUTE_TCL   := flow/setup.tcl flow/route.tcl
FINISH_TCL  := flow/setup.tcl flow/finish.tcl

# Runs one stage script and keeps its log; the stage fails with the tool.
define run_stage
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log
endef

.PHONY: floorplan place grt cts route finish

# Every build ends with the scan enable stage on its finished database:
# a buffer at the scan_en port and delay cells ahead of the enable tree,
# so that scan_en holds at each SE pin in the capture mode. The spare
# build wires its own spare delay cells, in metal alone.
# scan_enable_stage(results, reports, updated kit or empty, log name, spares)
SCAN_ENABLE_TCL := flow/setup.tcl flow/scan_enable.tcl $(SHIFT_SDC) $(CAPTURE_SDC)

define scan_enable_stage
	mkdir -p $(LOG_DIR) $(2)
	RESULTS_DIR=$(1) REPORTS_DIR=$(2) $(if $(3),UPDATED_KIT_DIR=$(3)) SCAN_ENABLE_START=$(1)/6_finish.odb $(5) \
	  $(PNR) $(PNR_FLAGS) flow/scan_enable.tcl 2>&1 | tee $(LOG_DIR)/$(4).log
endef

floorplan: $(RESULT_DIR)/2_floorplan.odb
place:     $(RESULT_DIR)/3_place.odb
grt:       $(RESULT_DIR)/4_grt.odb
cts:       $(RESULT_DIR)/5_cts.odb
route:     $(RESULT_DIR)/6_route.odb
finish:    $(RESULT_DIR)/6_final.odb

STAMP_INPUTS_floorplan := $(FUNC_SDC) $(FLOOR_TCL)
STAMP_INPUTS_place     := $(FUNC_SDC) $(PLACE_TCL)
STAMP_INPUTS_grt       := $(GRT_TCL)
STAMP_INPUTS_cts       := $(FUNC_SDC) $(SHIFT_SDC) $(CTS_TCL)
STAMP_INPUTS_route     := $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_TCL)
STAMP_INPUTS_finish    := $(FUNC_SDC) $(SHIFT_SDC) $(FINISH_TCL)
STAMP_INPUTS_scan_enable := $(SCAN_ENABLE_TCL)

$(RESULT_DIR)/2_floorplan.odb: $(RESULT_DIR)/1_synth.v $(STAMP_DIR)/floorplan.sha
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

$(RESULT_DIR)/3_place.odb: $(RESULT_DIR)/2_floorplan.odb $(STAMP_DIR)/place.sha
	$(call run_stage,flow/place.tcl,3_place)

$(RESULT_DIR)/4_grt.odb: $(RESULT_DIR)/3_place.odb $(STAMP_DIR)/grt.sha
	$(call run_stage,flow/grt.tcl,4_grt)

$(RESULT_DIR)/5_cts.odb: $(RESULT_DIR)/3_place.odb $(STAMP_DIR)/cts.sha
	$(call run_stage,flow/cts.tcl,5_cts)

$(RESULT_DIR)/6_route.odb: $(RESULT_DIR)/5_cts.odb $(STAMP_DIR)/route.sha
	$(call run_stage,flow/route.tcl,6_route)

$(RESULT_DIR)/6_finish.odb: $(RESULT_DIR)/6_route.odb $(STAMP_DIR)/finish.sha
	$(call run_stage,flow/finish.tcl,6_finish)

# The frozen build's and the speed grade's enable trees start at loads far
# from the pin: the last delay cell's edge reached them at 450 and 346 ps
# at SS, over the 320 ps limit, so a buffer of their own drives them.
STAMP_SETTINGS_scan_enable := SCAN_ENABLE_DRIVER=BUFx4_ASAP7_75t_L

$(RESULT_DIR)/6_final.odb: $(RESULT_DIR)/6_finish.odb $(STAMP_DIR)/scan_enable.sha
	$(call scan_enable_stage,$(RESULT_DIR),$(REPORT_DIR),,6_final,$(STAMP_SETTINGS_scan_enable))

$(RESULT_DIR)/2_floorplan.def: $(RESULT_DIR)/2_floorplan.odb
$(RESULT_DIR)/3_place.def $(RESULT_DIR)/3_place.v: $(RESULT_DIR)/3_place.odb
$(RESULT_DIR)/5_cts.def: $(RESULT_DIR)/5_cts.odb
$(RESULT_DIR)/6_route.def: $(RESULT_DIR)/6_route.odb
$(RESULT_DIR)/6_final.def $(RESULT_DIR)/6_final.v: $(RESULT_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Kit-update ECO on the routed frozen build
# ----------------------------------------------------------------------

ECO_DIR     := $(BUILD_DIR)/$(DESIGN)_eco
ECO_KIT_DIR := $(BUILD_DIR)/kit
ECO_TCL     := flow/setup.tcl flow/eco.tcl tools/eco_repair.tcl

# The stamp covers the generated kit files too, so the ECO reruns when
# their content changes.
STAMP_INPUTS_eco := $(FUNC_SDC) $(SHIFT_SDC) $(ECO_TCL) \
                    $(addprefix $(ECO_KIT_DIR)/, dont_use.tcl setRC.tcl rcx_patterns.rules)

.PHONY: eco

eco: $(ECO_DIR)/6_final.odb

# repair_routed_timing, laypnr's repair on extracted wires, is the
# repair step of flow/eco.tcl (tools/eco_repair.tcl).
$(ECO_DIR)/6_finish.odb: $(RESULT_DIR)/6_final.odb $(STAMP_DIR)/eco.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR) $(ECO_DIR)
	RESULTS_DIR=$(ECO_DIR) KIT_DIR=$(ECO_KIT_DIR) ECO_START=$(RESULT_DIR)/6_final.odb \
	  ECO_REPAIR_TCL=tools/eco_repair.tcl \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log

# The frozen build's scan enable chain comes with its database, so this
# stage only checks it under the updated kit.
STAMP_INPUTS_eco_scan_enable := $(SCAN_ENABLE_TCL) $(RECOVERY_KIT)

$(STAMP_DIR)/eco_scan_enable.sha: $(RECOVERY_KIT)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_finish.odb $(STAMP_DIR)/eco_scan_enable.sha
	$(call scan_enable_stage,$(ECO_DIR),$(REPORT_DIR),$(ECO_KIT_DIR),eco_scan_enable)

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Recovery build under the updated kit
# ----------------------------------------------------------------------

RECOVERY_DIR := $(BUILD_DIR)/$(DESIGN)_recovery
RECOVERY_KIT := $(addprefix $(ECO_KIT_DIR)/, dont_use.tcl setRC.tcl rcx_patterns.rules)

# The same stage scripts as the frozen build where they serve, with the
# updated kit named for setup.tcl; placement and the tree have their own.
# Hold repair keeps to the flow's margin (tools/hold_repair.tcl), and the
# last stage is the ECO's repair on the routed database.
define run_recovery_stage
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/recovery
	RESULTS_DIR=$(RECOVERY_DIR) REPORTS_DIR=$(REPORT_DIR)/recovery UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  HOLD_REPAIR_TCL=tools/hold_repair.tcl $(3) \
	  $(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(LOG_DIR)/recovery_$(2).log
endef

RECOVERY_PLACE_TCL := flow/setup.tcl flow/place_recovery.tcl
RECOVERY_CTS_TCL   := flow/setup.tcl flow/cts_recovery.tcl flow/scan.tcl flow/scan_tree.tcl \
                      tools/hold_repair.tcl

STAMP_INPUTS_recovery_floorplan := $(FUNC_SDC) $(FLOOR_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_recovery_place     := $(FUNC_SDC) $(RECOVERY_PLACE_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_recovery_cts       := $(FUNC_SDC) $(SHIFT_SDC) $(RECOVERY_CTS_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_recovery_route     := $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_TCL) tools/hold_repair.tcl $(RECOVERY_KIT)
STAMP_INPUTS_recovery_final     := $(FUNC_SDC) $(SHIFT_SDC) $(ECO_TCL) $(RECOVERY_KIT)

$(addprefix $(STAMP_DIR)/recovery_,floorplan.sha place.sha cts.sha route.sha final.sha scan_enable.sha): $(RECOVERY_KIT)

.PHONY: recovery recovery-place

recovery:       $(RECOVERY_DIR)/6_final.odb
recovery-place: $(RECOVERY_DIR)/3_place.odb

$(RECOVERY_DIR)/1_synth.v: $(RESULT_DIR)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

$(RECOVERY_DIR)/2_floorplan.odb: $(RECOVERY_DIR)/1_synth.v $(STAMP_DIR)/recovery_floorplan.sha
	$(call run_recovery_stage,flow/floorplan.tcl,2_floorplan)

$(RECOVERY_DIR)/3_place.odb: $(RECOVERY_DIR)/2_floorplan.odb $(STAMP_DIR)/recovery_place.sha
	$(call run_recovery_stage,flow/place_recovery.tcl,3_place)

$(RECOVERY_DIR)/5_cts.odb: $(RECOVERY_DIR)/3_place.odb $(STAMP_DIR)/recovery_cts.sha
	$(call run_recovery_stage,flow/cts_recovery.tcl,5_cts)

# The recovery build's router took a core trunk down to M2 to M4, which
# cost 18 ps of hold at 442 ends at global route, so its clock nets stay
# on M4 to M7.
STAMP_SETTINGS_recovery_route := CLOCK_LAYERS=M4-M7

$(RECOVERY_DIR)/6_route.odb: $(RECOVERY_DIR)/5_cts.odb $(STAMP_DIR)/recovery_route.sha
	$(call run_recovery_stage,flow/route.tcl,6_route,$(STAMP_SETTINGS_recovery_route))

# repair_routed_timing (tools/eco_repair.tcl) mends the last hold misses
# on extracted wires, with the ECO's margins. A second pass with scan_en
# released mends the slews of its tree at the mesh SE pins (322 ps at SS).
STAMP_SETTINGS_recovery_final := ECO_SCAN_ENABLE_SLEW=1

$(RECOVERY_DIR)/6_finish.odb: $(RECOVERY_DIR)/6_route.odb $(STAMP_DIR)/recovery_final.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/recovery
	RESULTS_DIR=$(RECOVERY_DIR) REPORTS_DIR=$(REPORT_DIR)/recovery UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  KIT_DIR=$(ECO_KIT_DIR) ECO_START=$(RECOVERY_DIR)/6_route.odb ECO_REPAIR_TCL=tools/eco_repair.tcl \
	  $(STAMP_SETTINGS_recovery_final) \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/recovery_6_finish.log

STAMP_INPUTS_recovery_scan_enable := $(SCAN_ENABLE_TCL) $(RECOVERY_KIT)

$(RECOVERY_DIR)/6_final.odb: $(RECOVERY_DIR)/6_finish.odb $(STAMP_DIR)/recovery_scan_enable.sha
	$(call scan_enable_stage,$(RECOVERY_DIR),$(REPORT_DIR)/recovery,$(ECO_KIT_DIR),recovery_6_final)

$(RECOVERY_DIR)/3_place.def: $(RECOVERY_DIR)/3_place.odb
$(RECOVERY_DIR)/6_final.def $(RECOVERY_DIR)/6_final.v $(RECOVERY_DIR)/6_final.spef: $(RECOVERY_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Regular-grid build: the recovery build with the supply grid redrawn
# ----------------------------------------------------------------------

REGRID_DIR := $(BUILD_DIR)/$(DESIGN)_regrid

# The recovery build's stage scripts, with results in REGRID_DIR. The
# floorplan is the recovery build's with its grid drawn again from the
# plan (flow/floorplan_regrid.tcl).
define run_regrid_stage
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/regrid
	RESULTS_DIR=$(REGRID_DIR) REPORTS_DIR=$(REPORT_DIR)/regrid UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  HOLD_REPAIR_TCL=tools/hold_repair.tcl FLOORPLAN_START=$(RECOVERY_DIR)/2_floorplan.odb \
	  $(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(LOG_DIR)/regrid_$(2).log
endef

REGRID_FLOOR_TCL := flow/setup.tcl flow/floorplan_regrid.tcl flow/pdn_grid.tcl flow/grid_plan.tcl

STAMP_INPUTS_regrid_floorplan := $(FUNC_SDC) $(REGRID_FLOOR_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_regrid_place     := $(STAMP_INPUTS_recovery_place)
STAMP_INPUTS_regrid_cts       := $(STAMP_INPUTS_recovery_cts)
STAMP_INPUTS_regrid_route     := $(STAMP_INPUTS_recovery_route)
STAMP_INPUTS_regrid_final     := $(STAMP_INPUTS_recovery_final)

$(addprefix $(STAMP_DIR)/regrid_,floorplan.sha place.sha cts.sha route.sha final.sha scan_enable.sha): $(RECOVERY_KIT)

.PHONY: regrid regrid-place

regrid:       $(REGRID_DIR)/6_final.odb
regrid-place: $(REGRID_DIR)/3_place.odb

$(REGRID_DIR)/1_synth.v: $(RESULT_DIR)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

$(REGRID_DIR)/2_floorplan.odb: $(RECOVERY_DIR)/2_floorplan.odb $(REGRID_DIR)/1_synth.v \
                               $(STAMP_DIR)/regrid_floorplan.sha
	$(call run_regrid_stage,flow/floorplan_regrid.tcl,2_floorplan)

$(REGRID_DIR)/3_place.odb: $(REGRID_DIR)/2_floorplan.odb $(STAMP_DIR)/regrid_place.sha
	$(call run_regrid_stage,flow/place_recovery.tcl,3_place)

$(REGRID_DIR)/5_cts.odb: $(REGRID_DIR)/3_place.odb $(STAMP_DIR)/regrid_cts.sha
	$(call run_regrid_stage,flow/cts_recovery.tcl,5_cts)

$(REGRID_DIR)/6_route.odb: $(REGRID_DIR)/5_cts.odb $(STAMP_DIR)/regrid_route.sha
	$(call run_regrid_stage,flow/route.tcl,6_route)

# The last stage is the ECO's repair on the routed database, as in the
# recovery build.
$(REGRID_DIR)/6_finish.odb: $(REGRID_DIR)/6_route.odb $(STAMP_DIR)/regrid_final.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/regrid
	RESULTS_DIR=$(REGRID_DIR) REPORTS_DIR=$(REPORT_DIR)/regrid UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  KIT_DIR=$(ECO_KIT_DIR) ECO_START=$(REGRID_DIR)/6_route.odb ECO_REPAIR_TCL=tools/eco_repair.tcl \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/regrid_6_finish.log

STAMP_INPUTS_regrid_scan_enable := $(SCAN_ENABLE_TCL) $(RECOVERY_KIT)

$(REGRID_DIR)/6_final.odb: $(REGRID_DIR)/6_finish.odb $(STAMP_DIR)/regrid_scan_enable.sha
	$(call scan_enable_stage,$(REGRID_DIR),$(REPORT_DIR)/regrid,$(ECO_KIT_DIR),regrid_6_final)

$(REGRID_DIR)/2_floorplan.def: $(REGRID_DIR)/2_floorplan.odb
$(REGRID_DIR)/3_place.def: $(REGRID_DIR)/3_place.odb
$(REGRID_DIR)/6_final.def $(REGRID_DIR)/6_final.v $(REGRID_DIR)/6_final.spef: $(REGRID_DIR)/6_final.odb

# The grid script must stop on a strap left out and on an M9 shape that
# the plan lacks (GRID_FAULT in flow/pdn_grid.tcl).
.PHONY: check-grid-script-bad

check-grid-script-bad: $(RECOVERY_DIR)/2_floorplan.odb $(RECOVERY_KIT)
	for fault in drop piece; do \
	  out=$(BUILD_DIR)/grid_fault/$$fault; mkdir -p $$out; \
	  if RESULTS_DIR=$$out REPORTS_DIR=$$out UPDATED_KIT_DIR=$(ECO_KIT_DIR) GRID_FAULT=$$fault \
	       FLOORPLAN_START=$(RECOVERY_DIR)/2_floorplan.odb \
	       $(PNR) $(PNR_FLAGS) flow/floorplan_regrid.tcl > $$out/grid.log 2>&1; then \
	    echo "grid: fault $$fault passed the grid script"; exit 1; \
	  fi; \
	  grep "differences between the drawn M9 straps and the plan" $$out/grid.log || exit 1; \
	done

# ----------------------------------------------------------------------
# Speed grade: the regrid build's recipe at an 800 ps core clock
# ----------------------------------------------------------------------

# The floorplan is made as the regrid build's is: the recovery build's
# floorplan stage on the speed grade's netlist, then the grid drawn again
# from the plan. Every stage reads the speed grade's constraints. The tree
# stage bounds the SRAM clock lead at 70 ps, spreads the mesh tree along
# its fences and gives input ports delay cells as their buffers.
define run_fast_stage
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/fast
	RESULTS_DIR=$(FAST_DIR)$(3) REPORTS_DIR=$(REPORT_DIR)/fast UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  SDC_FILE=$(FAST_SDC) HOLD_REPAIR_TCL=tools/hold_repair.tcl PORT_HOLD_TCL=flow/port_hold.tcl \
	  SRAM_LEAD_MAX=70 MESH_TREE_SPREAD=1 FLOORPLAN_START=$(FAST_DIR)/base/2_floorplan.odb \
	  $(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(LOG_DIR)/fast_$(2).log
endef

STAMP_INPUTS_fast_base      := $(FAST_SDCS) $(FLOOR_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_fast_floorplan := $(FAST_SDCS) $(REGRID_FLOOR_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_fast_place     := $(FAST_SDCS) $(RECOVERY_PLACE_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_fast_cts       := $(FAST_SDCS) $(SHIFT_SDC) $(RECOVERY_CTS_TCL) flow/port_hold.tcl $(RECOVERY_KIT)
STAMP_INPUTS_fast_route     := $(FAST_SDCS) $(SHIFT_SDC) $(ROUTE_TCL) tools/hold_repair.tcl $(RECOVERY_KIT)
STAMP_INPUTS_fast_final     := $(FAST_SDCS) $(SHIFT_SDC) $(ECO_TCL) $(RECOVERY_KIT)

$(addprefix $(STAMP_DIR)/fast_,base.sha floorplan.sha place.sha cts.sha route.sha final.sha scan_enable.sha): $(RECOVERY_KIT)

.PHONY: fast fast-place

fast:       $(FAST_DIR)/6_final.odb
fast-place: $(FAST_DIR)/3_place.odb

$(FAST_DIR)/base/1_synth.v: $(FAST_DIR)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

$(FAST_DIR)/base/2_floorplan.odb: $(FAST_DIR)/base/1_synth.v $(STAMP_DIR)/fast_base.sha
	$(call run_fast_stage,flow/floorplan.tcl,2_floorplan_base,/base)

$(FAST_DIR)/2_floorplan.odb: $(FAST_DIR)/base/2_floorplan.odb $(STAMP_DIR)/fast_floorplan.sha
	$(call run_fast_stage,flow/floorplan_regrid.tcl,2_floorplan)

$(FAST_DIR)/3_place.odb: $(FAST_DIR)/2_floorplan.odb $(STAMP_DIR)/fast_place.sha
	$(call run_fast_stage,flow/place_recovery.tcl,3_place)

$(FAST_DIR)/5_cts.odb: $(FAST_DIR)/3_place.odb $(STAMP_DIR)/fast_cts.sha
	$(call run_fast_stage,flow/cts_recovery.tcl,5_cts)

$(FAST_DIR)/6_route.odb: $(FAST_DIR)/5_cts.odb $(STAMP_DIR)/fast_route.sha
	$(call run_fast_stage,flow/route.tcl,6_route)

$(FAST_DIR)/6_finish.odb: $(FAST_DIR)/6_route.odb $(STAMP_DIR)/fast_final.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/fast
	RESULTS_DIR=$(FAST_DIR) REPORTS_DIR=$(REPORT_DIR)/fast UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  SDC_FILE=$(FAST_SDC) KIT_DIR=$(ECO_KIT_DIR) ECO_START=$(FAST_DIR)/6_route.odb \
	  ECO_REPAIR_TCL=tools/eco_repair.tcl \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/fast_6_finish.log

STAMP_INPUTS_fast_scan_enable := $(SCAN_ENABLE_TCL) $(RECOVERY_KIT)

STAMP_SETTINGS_fast_scan_enable := $(STAMP_SETTINGS_scan_enable)

$(FAST_DIR)/6_final.odb: $(FAST_DIR)/6_finish.odb $(STAMP_DIR)/fast_scan_enable.sha
	$(call scan_enable_stage,$(FAST_DIR),$(REPORT_DIR)/fast,$(ECO_KIT_DIR),fast_6_final,$(STAMP_SETTINGS_fast_scan_enable))

$(FAST_DIR)/2_floorplan.def: $(FAST_DIR)/2_floorplan.odb
$(FAST_DIR)/3_place.def: $(FAST_DIR)/3_place.odb
$(FAST_DIR)/6_final.def $(FAST_DIR)/6_final.v $(FAST_DIR)/6_final.spef: $(FAST_DIR)/6_final.odb

# Sign-off's endpoint slacks by path class, and the worst path of each
# class read in full with the router's timer on sign-off's extraction:
# path_report(sign-off run, layout database, output folder, constraints)
define path_report
	mkdir -p $(3)
	python3 scripts/path_classes.py $(1) --pairs $(3)/pairs.txt | tee $(3)/classes.txt
	LAYOUT=$(2) PARASITICS=$(1)/parasitics OUT=$(3) PAIRS=$(3)/pairs.txt RESULTS_DIR=$(3) \
	  REPORTS_DIR=$(3) UPDATED_KIT_DIR=$(ECO_KIT_DIR) SDC_FILE=$(4) \
	  $(PNR) $(PNR_FLAGS) flow/path_report.tcl > $(3)/paths.log 2>&1 \
	  || { tail -n 5 $(3)/paths.log; exit 1; }
	grep '^paths:' $(3)/paths.log
endef

# ----------------------------------------------------------------------
# Spare build: the speed grade with spare cells
# ----------------------------------------------------------------------

# The speed grade's tree stage is the start. The spare stage places the
# spare cells and their tie cells on free sites around each cluster, and
# the speed grade's routing and last repair follow.
SPARE_DIR ?= $(BUILD_DIR)/$(DESIGN)_spare

define run_spare_stage
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/spare
	RESULTS_DIR=$(SPARE_DIR) REPORTS_DIR=$(REPORT_DIR)/spare UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  SDC_FILE=$(FAST_SDC) HOLD_REPAIR_TCL=tools/hold_repair.tcl SPARE_START=$(FAST_DIR)/5_cts.odb \
	  $(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(LOG_DIR)/spare_$(2).log
endef

STAMP_INPUTS_spare_place := flow/setup.tcl flow/spares.tcl flow/spare_cells.txt $(RECOVERY_KIT)
STAMP_INPUTS_spare_route := $(STAMP_INPUTS_fast_route)
STAMP_INPUTS_spare_final := $(STAMP_INPUTS_fast_final)

$(addprefix $(STAMP_DIR)/spare_,place.sha route.sha final.sha scan_enable.sha): $(RECOVERY_KIT)

.PHONY: spare

spare: $(SPARE_DIR)/6_final.odb

$(SPARE_DIR)/5_cts.odb: $(FAST_DIR)/5_cts.odb $(STAMP_DIR)/spare_place.sha
	$(call run_spare_stage,flow/spares.tcl,5_spares)

$(SPARE_DIR)/6_route.odb: $(SPARE_DIR)/5_cts.odb $(STAMP_DIR)/spare_route.sha
	$(call run_spare_stage,flow/route.tcl,6_route)

$(SPARE_DIR)/6_finish.odb: $(SPARE_DIR)/6_route.odb $(STAMP_DIR)/spare_final.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/spare
	RESULTS_DIR=$(SPARE_DIR) REPORTS_DIR=$(REPORT_DIR)/spare UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  SDC_FILE=$(FAST_SDC) KIT_DIR=$(ECO_KIT_DIR) ECO_START=$(SPARE_DIR)/6_route.odb \
	  ECO_REPAIR_TCL=tools/eco_repair.tcl \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/spare_6_finish.log

STAMP_INPUTS_spare_scan_enable := $(SCAN_ENABLE_TCL) $(RECOVERY_KIT)

$(SPARE_DIR)/6_final.odb: $(SPARE_DIR)/6_finish.odb $(STAMP_DIR)/spare_scan_enable.sha
	$(call scan_enable_stage,$(SPARE_DIR),$(REPORT_DIR)/spare,$(ECO_KIT_DIR),spare_6_final,\
	  SCAN_ENABLE_SPARES=$(SPARE_DIR)/spares.txt)

$(SPARE_DIR)/5_cts.def: $(SPARE_DIR)/5_cts.odb
$(SPARE_DIR)/6_finish.def: $(SPARE_DIR)/6_finish.odb
$(SPARE_DIR)/6_final.def $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final.spef: $(SPARE_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Tile-number ECO: metal only, on the spare build's final database
# ----------------------------------------------------------------------

TILE_PORTS := $(foreach bit,24 25 26 27 28 29 30 31,m_idx_tdata[$(bit)])

.PHONY: tile-number

tile-number: $(TILE_DIR)/6_final.odb $(TILE_DIR)/1_synth.v

# The new logic as spare functions, cut at what the spare build holds
$(TILE_DIR)/eco_plan.tcl: $(TILE_SPARE_DIR)/1_synth.v $(SPARE_DIR)/6_final.v scripts/eco_plan.py scripts/check_mesh.py
	mkdir -p $(@D)
	python3 scripts/eco_plan.py $(TILE_SPARE_DIR)/1_synth.v $(SPARE_DIR)/6_final.v \
	  --registers 'u_index.tile_number_q*' --ports $(TILE_PORTS) --scan-after u_index.out_valid_q \
	  --out $@ | tee $(TILE_DIR)/eco_plan.log

STAMP_INPUTS_tile_number := $(FAST_SDCS) $(SHIFT_SDC) flow/setup.tcl flow/tile_number.tcl $(RECOVERY_KIT)

$(STAMP_DIR)/tile_number.sha: $(RECOVERY_KIT)

$(TILE_DIR)/6_final.odb: $(SPARE_DIR)/6_final.odb $(TILE_DIR)/eco_plan.tcl $(STAMP_DIR)/tile_number.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/tile_number
	RESULTS_DIR=$(TILE_DIR) REPORTS_DIR=$(REPORT_DIR)/tile_number UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  SDC_FILE=$(FAST_SDC) ECO_START=$(SPARE_DIR)/6_final.odb ECO_PLAN=$(TILE_DIR)/eco_plan.tcl \
	  $(PNR) $(PNR_FLAGS) flow/tile_number.tcl 2>&1 | tee $(LOG_DIR)/tile_number.log

$(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef: $(TILE_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Low-power build: the regrid recipe on the clock-gated netlist
# ----------------------------------------------------------------------

# The floorplan is made as the speed grade's is, so that outline, macros,
# pins and grid are the regrid build's, and every stage is the regrid
# build's. The scan enable tree starts at loads far from the pin, so the
# scan enable stage gives them a buffer behind the delay cells.
LOWPOWER_ENV       = RESULTS_DIR=$(LOWPOWER_DIR)$(1) REPORTS_DIR=$(REPORT_DIR)/lowpower UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
                     HOLD_REPAIR_TCL=tools/hold_repair.tcl \
                     FLOORPLAN_START=$(LOWPOWER_DIR)/base/2_floorplan.odb

define run_lowpower_stage
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/lowpower
	$(call LOWPOWER_ENV,$(3)) $(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(LOG_DIR)/lowpower_$(2).log
endef

STAMP_INPUTS_lowpower_base      := $(FUNC_SDC) $(FLOOR_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_lowpower_floorplan := $(FUNC_SDC) $(REGRID_FLOOR_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_lowpower_place     := $(FUNC_SDC) $(RECOVERY_PLACE_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_lowpower_cts       := $(FUNC_SDC) $(SHIFT_SDC) $(RECOVERY_CTS_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_lowpower_route     := $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_TCL) tools/hold_repair.tcl \
                                   $(RECOVERY_KIT)
STAMP_INPUTS_lowpower_final     := $(FUNC_SDC) $(SHIFT_SDC) $(ECO_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_lowpower_scan_enable := $(SCAN_ENABLE_TCL) tools/pnr.mk $(RECOVERY_KIT)

$(addprefix $(STAMP_DIR)/lowpower_,base.sha floorplan.sha place.sha cts.sha route.sha final.sha scan_enable.sha): \
  $(RECOVERY_KIT)

.PHONY: lowpower lowpower-place lowpower-cts

lowpower:       $(LOWPOWER_DIR)/6_final.odb
lowpower-place: $(LOWPOWER_DIR)/3_place.odb
lowpower-cts:   $(LOWPOWER_DIR)/5_cts.odb

$(LOWPOWER_DIR)/base/1_synth.v: $(LOWPOWER_DIR)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

$(LOWPOWER_DIR)/base/2_floorplan.odb: $(LOWPOWER_DIR)/base/1_synth.v $(STAMP_DIR)/lowpower_base.sha
	$(call run_lowpower_stage,flow/floorplan.tcl,2_floorplan_base,/base)

$(LOWPOWER_DIR)/2_floorplan.odb: $(LOWPOWER_DIR)/base/2_floorplan.odb $(STAMP_DIR)/lowpower_floorplan.sha
	$(call run_lowpower_stage,flow/floorplan_regrid.tcl,2_floorplan)

$(LOWPOWER_DIR)/3_place.odb: $(LOWPOWER_DIR)/2_floorplan.odb $(STAMP_DIR)/lowpower_place.sha
	$(call run_lowpower_stage,flow/place_recovery.tcl,3_place)

$(LOWPOWER_DIR)/5_cts.odb: $(LOWPOWER_DIR)/3_place.odb $(STAMP_DIR)/lowpower_cts.sha
	$(call run_lowpower_stage,flow/cts_recovery.tcl,5_cts)

$(LOWPOWER_DIR)/6_route.odb: $(LOWPOWER_DIR)/5_cts.odb $(STAMP_DIR)/lowpower_route.sha
	$(call run_lowpower_stage,flow/route.tcl,6_route)

$(LOWPOWER_DIR)/6_finish.odb: $(LOWPOWER_DIR)/6_route.odb $(STAMP_DIR)/lowpower_final.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/lowpower
	$(call LOWPOWER_ENV,) KIT_DIR=$(ECO_KIT_DIR) ECO_START=$(LOWPOWER_DIR)/6_route.odb ECO_REPAIR_TCL=tools/eco_repair.tcl \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/lowpower_6_finish.log

$(LOWPOWER_DIR)/6_final.odb: $(LOWPOWER_DIR)/6_finish.odb $(STAMP_DIR)/lowpower_scan_enable.sha
	$(call scan_enable_stage,$(LOWPOWER_DIR),$(REPORT_DIR)/lowpower,$(ECO_KIT_DIR),lowpower_6_final,\
	  SCAN_ENABLE_DRIVER=BUFx4_ASAP7_75t_L)

$(LOWPOWER_DIR)/2_floorplan.def: $(LOWPOWER_DIR)/2_floorplan.odb
$(LOWPOWER_DIR)/3_place.def: $(LOWPOWER_DIR)/3_place.odb
$(LOWPOWER_DIR)/5_cts.def: $(LOWPOWER_DIR)/5_cts.odb
$(LOWPOWER_DIR)/6_final.def $(LOWPOWER_DIR)/6_final.v $(LOWPOWER_DIR)/6_final.spef: $(LOWPOWER_DIR)/6_final.odb

# ----------------------------------------------------------------------
# Compact build: the low-power netlist in a smaller outline
# ----------------------------------------------------------------------

COMPACT_DIR ?= $(BUILD_DIR)/$(DESIGN)_compact

# The scan enable tree is bounded in the tree stage, from the pin to every
# SE pin, so that with the delay cells ahead of it a top's settle time
# stays that of the other builds.
COMPACT_SCAN_ENABLE_BUDGET := 1100

# The low-power build's stages under the updated kit, after a floorplan
# of its own. Placement takes its own script, since the channels are
# fuller than the low-power build's, and global route before the tree
# judges a floorplan.
COMPACT_ENV = RESULTS_DIR=$(COMPACT_DIR) REPORTS_DIR=$(REPORT_DIR)/compact UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
              HOLD_REPAIR_TCL=tools/hold_repair.tcl SCAN_ENABLE_BUDGET=$(COMPACT_SCAN_ENABLE_BUDGET)

define run_compact_stage
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/compact
	$(COMPACT_ENV) $(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(LOG_DIR)/compact_$(2).log
endef

COMPACT_FLOOR_TCL := flow/setup.tcl flow/floorplan_compact.tcl flow/compact_plan.tcl flow/macros_compact.tcl \
                     flow/pins_compact.tcl flow/pdn_grid.tcl flow/grid_plan_compact.tcl flow/scan.tcl
COMPACT_PLACE_TCL := flow/setup.tcl flow/place_compact.tcl

STAMP_INPUTS_compact_floorplan := $(FUNC_SDC) $(COMPACT_FLOOR_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_compact_place     := $(FUNC_SDC) $(COMPACT_PLACE_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_compact_grt       := $(GRT_TCL) $(RECOVERY_KIT)
STAMP_INPUTS_compact_cts       := $(STAMP_INPUTS_lowpower_cts) tools/pnr.mk
STAMP_INPUTS_compact_route     := $(STAMP_INPUTS_lowpower_route)
STAMP_INPUTS_compact_final     := $(STAMP_INPUTS_lowpower_final) tools/pnr.mk
STAMP_INPUTS_compact_scan_enable := $(STAMP_INPUTS_lowpower_scan_enable)

$(addprefix $(STAMP_DIR)/compact_,floorplan.sha place.sha grt.sha cts.sha route.sha final.sha scan_enable.sha): \
  $(RECOVERY_KIT)

.PHONY: compact compact-place compact-grt compact-cts

compact:       $(COMPACT_DIR)/6_final.odb
compact-place: $(COMPACT_DIR)/3_place.odb
compact-grt:   $(COMPACT_DIR)/4_grt.odb
compact-cts:   $(COMPACT_DIR)/5_cts.odb

$(COMPACT_DIR)/1_synth.v: $(LOWPOWER_DIR)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

$(COMPACT_DIR)/2_floorplan.odb: $(COMPACT_DIR)/1_synth.v $(STAMP_DIR)/compact_floorplan.sha
	$(call run_compact_stage,flow/floorplan_compact.tcl,2_floorplan)

$(COMPACT_DIR)/3_place.odb: $(COMPACT_DIR)/2_floorplan.odb $(STAMP_DIR)/compact_place.sha
	$(call run_compact_stage,flow/place_compact.tcl,3_place)

$(COMPACT_DIR)/4_grt.odb: $(COMPACT_DIR)/3_place.odb $(STAMP_DIR)/compact_grt.sha
	$(call run_compact_stage,flow/grt.tcl,4_grt)

$(COMPACT_DIR)/5_cts.odb: $(COMPACT_DIR)/3_place.odb $(STAMP_DIR)/compact_cts.sha
	$(call run_compact_stage,flow/cts_recovery.tcl,5_cts)

$(COMPACT_DIR)/6_route.odb: $(COMPACT_DIR)/5_cts.odb $(STAMP_DIR)/compact_route.sha
	$(call run_compact_stage,flow/route.tcl,6_route)

$(COMPACT_DIR)/6_finish.odb: $(COMPACT_DIR)/6_route.odb $(STAMP_DIR)/compact_final.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/compact
	$(COMPACT_ENV) KIT_DIR=$(ECO_KIT_DIR) ECO_START=$(COMPACT_DIR)/6_route.odb ECO_REPAIR_TCL=tools/eco_repair.tcl \
	  ECO_SCAN_ENABLE_SLEW=1 \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/compact_6_finish.log

$(COMPACT_DIR)/6_final.odb: $(COMPACT_DIR)/6_finish.odb $(STAMP_DIR)/compact_scan_enable.sha
	$(call scan_enable_stage,$(COMPACT_DIR),$(REPORT_DIR)/compact,$(ECO_KIT_DIR),compact_6_final,\
	  SCAN_ENABLE_DRIVER=BUFx4_ASAP7_75t_L)

$(COMPACT_DIR)/2_floorplan.def: $(COMPACT_DIR)/2_floorplan.odb
$(COMPACT_DIR)/3_place.def: $(COMPACT_DIR)/3_place.odb
$(COMPACT_DIR)/5_cts.def: $(COMPACT_DIR)/5_cts.odb
$(COMPACT_DIR)/6_final.def $(COMPACT_DIR)/6_final.v $(COMPACT_DIR)/6_final.spef: $(COMPACT_DIR)/6_final.odb

# Global route of the low-power build's placement, for the figures that
# the compact floorplan is planned from
.PHONY: lowpower-grt

lowpower-grt: $(LOWPOWER_DIR)/4_grt.odb

$(LOWPOWER_DIR)/4_grt.odb: $(LOWPOWER_DIR)/3_place.odb $(STAMP_DIR)/compact_grt.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)/lowpower
	RESULTS_DIR=$(LOWPOWER_DIR) REPORTS_DIR=$(REPORT_DIR)/lowpower UPDATED_KIT_DIR=$(ECO_KIT_DIR) \
	  $(PNR) $(PNR_FLAGS) flow/grt.tcl 2>&1 | tee $(LOG_DIR)/lowpower_4_grt.log
