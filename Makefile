# ======================================================================
# Makefile    Synthesis, layout and checks of psd_top
# ======================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN      := psd_top
BUILD_DIR   := build
RESULT_DIR  := $(BUILD_DIR)/$(DESIGN)
FLOW_HOME   ?= /opt/orfs/flow

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage depends on a stamp of its inputs' content, which is rewritten only
# when that content changes. A fresh checkout of the same sources beside an
# old build folder then redoes no stage, whatever the files' dates. The
# settings that a build's recipe gives a stage (STAMP_SETTINGS_name) count
# as its input too.
STAMP_DIR   := $(BUILD_DIR)/stamps

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@$(if $(STAMP_SETTINGS_$*),echo 'settings: $(STAMP_SETTINGS_$*)' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sign-off's extraction of a build, which its hand-off views carry
HANDOFF_PARASITICS = $(BUILD_DIR)/signoff/$(1)_parasitics/parasitics/SS.spef

include tools/synth.mk
include tools/pnr.mk
include tools/handoff.mk
include tools/sim.mk
include tools/tile_bench.mk
include tools/lockstep.mk
include tools/gate_reading.mk

.PHONY: ci-flow early early-recovery pictures check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------

ci-flow: synth floorplan place

early: $(RESULT_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $<

early-recovery: $(RECOVERY_DIR)/3_place.def
	signoff run signoff/$(DESIGN)_recovery.toml --early $<

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

pictures: $(RESULT_DIR)/3_place.png $(RESULT_DIR)/6_final.png $(ECO_DIR)/6_final.png $(RECOVERY_DIR)/6_final.png \
          $(REGRID_DIR)/6_final.png $(FAST_DIR)/6_final.png $(SPARE_DIR)/6_final.png $(TILE_DIR)/6_final.png \
          $(LOWPOWER_DIR)/6_final.png $(COMPACT_DIR)/3_place.png $(COMPACT_DIR)/6_final.png \
          $(SPARE_DIR)/spares.png $(TILE_DIR)/spares.png

# Placed cells with the spares marked, and those that the ECO uses apart
$(SPARE_DIR)/spares.png: $(SPARE_DIR)/6_final.def scripts/spare_map.py
	python3 scripts/spare_map.py $< $@

$(TILE_DIR)/spares.png: $(TILE_DIR)/6_final.def scripts/spare_map.py
	python3 scripts/spare_map.py $< $@ --used $(TILE_DIR)/eco_changes.txt

$(RESULT_DIR)/3_place.png: $(RESULT_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) \
	  CONGESTION_IMAGE=$(abspath $(RESULT_DIR)/3_place_congestion.png) \
	  openroad -no_init -exit flow/picture.tcl > $(RESULT_DIR)/picture.log 2>&1

$(COMPACT_DIR)/3_place.png: $(COMPACT_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) \
	  CONGESTION_IMAGE=$(abspath $(COMPACT_DIR)/3_place_congestion.png) \
	  openroad -no_init -exit flow/picture.tcl > $(COMPACT_DIR)/picture.log 2>&1

$(BUILD_DIR)/%/6_final.png: $(BUILD_DIR)/%/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) \
	  openroad -no_init -exit flow/picture.tcl > $(@D)/picture_final.log 2>&1

# The speed grade's picture also shows its supply grid alone.
$(FAST_DIR)/6_final.png: $(FAST_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) GRID_IMAGE=$(abspath $(FAST_DIR)/6_final_grid.png) \
	  openroad -no_init -exit flow/picture.tcl > $(@D)/picture_final.log 2>&1

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

.PHONY: gds

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS  := $(addprefix $(PLATFORM_DIR)/lef/, \
                  asap7_tech_1x_201209.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef \
                  fakeram7_64x256.lef \
                  fakeram7_256x32.lef)
CELL_GDS     := $(addprefix $(PLATFORM_DIR)/gds/, \
                  asap7sc7p5t_28_L_220121a.gds \
                  asap7sc7p5t_28_SL_220121a.gds)

gds: $(RESULT_DIR)/6_final.gds

# The technology file names its LEF files relative to the DEF's folder,
# and a DEF streamed with paths that do not resolve loses its vias with
# only a warning, so each build gets a copy beside its DEF.
$(BUILD_DIR)/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< \
	  --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(@D)

# The SRAM macros have no layout in the platform and stay empty cells.
define stream_gds
	mkdir -p $(BUILD_DIR)/flow/logs
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/flow/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/flow/logs/$(1).log; rm -f $@; exit 1; }
endef

$(BUILD_DIR)/%/6_final.gds: $(BUILD_DIR)/%/6_final.def $(BUILD_DIR)/%/klayout.lyt $(CELL_GDS)
	$(call stream_gds,6_gds_$*)

# The finished layout ahead of the scan enable stage, for the comparison
# of masks
$(BUILD_DIR)/%/6_finish.gds: $(BUILD_DIR)/%/6_finish.def $(BUILD_DIR)/%/klayout.lyt $(CELL_GDS)
	$(call stream_gds,6_gds_finish_$*)

# ----------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------

.PHONY: kit check-kit check-kit-bad

KIT_DIR     := $(BUILD_DIR)/kit
KIT_FILES   := $(addprefix $(KIT_DIR)/, dont_use.txt dont_use.tcl setRC.tcl rcx_patterns.rules)
KIT_SOURCES := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*) \
               $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

kit: $(KIT_FILES)

$(KIT_FILES) &: scripts/kit_update.py $(KIT_SOURCES)
	mkdir -p $(KIT_DIR)
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_DIR) | tee $(KIT_DIR)/kit_update.log

$(STAMP_DIR)/eco.sha: $(KIT_FILES)

check-kit: $(KIT_FILES)
	python3 scripts/check_kit_update.py --kit $(PLATFORM_DIR) --generated $(KIT_DIR)

# Every bad update must be refused; this target passes only when each is.
check-kit-bad: $(KIT_FILES)
	$(MAKE) -C tests/cases/kit FLOW_HOME=$(FLOW_HOME)

# ----------------------------------------------------------------------
# Kit-update ECO
# ----------------------------------------------------------------------

.PHONY: eco-start check-eco check-eco-bad eco-checks

ECO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/, \
              asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_SL_1x_220121a.lef \
              fakeram7_64x256.lef \
              fakeram7_256x32.lef)

# The frozen layout timed under the updated kit, before any change
eco-start: $(RESULT_DIR)/6_final.def $(KIT_FILES)
	signoff run signoff/$(DESIGN)_eco.toml -D layout=$(DESIGN) \
	  --only corners,parasitics,slack,clocks,electrical --out $(BUILD_DIR)/signoff/eco_start

check-eco: $(RESULT_DIR)/6_final.def $(ECO_DIR)/6_final.def $(KIT_FILES)
	python3 scripts/check_eco.py $(RESULT_DIR)/6_final.def $(ECO_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --banned $(KIT_DIR)/dont_use.txt \
	  --changes $(ECO_DIR)/eco_changes.txt

# Every bad ECO layout must be refused; this target passes only when each is.
ECO_CASES := tests/cases/eco
check-eco-bad:
	python3 scripts/check_eco.py $(ECO_CASES)/start.def $(ECO_CASES)/good.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --banned $(ECO_CASES)/banned.txt
	for case in banned macro count grid pin; do \
	  if python3 scripts/check_eco.py $(ECO_CASES)/start.def $(ECO_CASES)/bad_$$case.def \
	       $(addprefix --lef ,$(ECO_LEFS)) --banned $(ECO_CASES)/banned.txt > /dev/null; then \
	    echo "check_eco accepted bad_$$case.def"; exit 1; \
	  fi; \
	done
	@echo "eco: every bad layout was rejected"

# ----------------------------------------------------------------------
# Recovery build against the ECO build's floorplan
# ----------------------------------------------------------------------

.PHONY: check-dropin check-dropin-bad

check-dropin: $(ECO_DIR)/6_final.def $(RECOVERY_DIR)/6_final.def $(KIT_FILES)
	python3 scripts/check_dropin.py $(ECO_DIR)/6_final.def $(RECOVERY_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --banned $(KIT_DIR)/dont_use.txt

# A layout that differs only in standard cells fits; a moved macro, grid
# or pin must be refused. This target passes only when each is.
check-dropin-bad:
	python3 scripts/check_dropin.py $(ECO_CASES)/start.def $(ECO_CASES)/good.def \
	  $(addprefix --lef ,$(ECO_LEFS)) > /dev/null
	if python3 scripts/check_dropin.py $(ECO_CASES)/start.def $(ECO_CASES)/bad_banned.def \
	     $(addprefix --lef ,$(ECO_LEFS)) --banned $(ECO_CASES)/banned.txt > /dev/null; then \
	  echo "check_dropin accepted bad_banned.def"; exit 1; \
	fi
	for case in macro grid pin; do \
	  if python3 scripts/check_dropin.py $(ECO_CASES)/start.def $(ECO_CASES)/bad_$$case.def \
	       $(addprefix --lef ,$(ECO_LEFS)) > /dev/null; then \
	    echo "check_dropin accepted bad_$$case.def"; exit 1; \
	  fi; \
	done
	python3 scripts/check_dropin.py $(ECO_CASES)/start.def $(ECO_CASES)/good.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --own-grid > /dev/null
	for case in macro pin; do \
	  if python3 scripts/check_dropin.py $(ECO_CASES)/start.def $(ECO_CASES)/bad_$$case.def \
	       $(addprefix --lef ,$(ECO_LEFS)) --own-grid > /dev/null; then \
	    echo "check_dropin --own-grid accepted bad_$$case.def"; exit 1; \
	  fi; \
	done
	@echo "dropin: every bad floorplan was rejected"

# ----------------------------------------------------------------------
# Hold buffers by cause
# ----------------------------------------------------------------------

.PHONY: check-hold hold-figures check-hold-bad

RECOVERY_DIR   ?= $(BUILD_DIR)/$(DESIGN)_recovery
HOLD_MAX       := 2000
HOLD_MAX_SHARE := 5
HOLD_CASES     := tests/cases/hold

# The recovery build's target
check-hold: $(RECOVERY_DIR)/6_final.def
	python3 scripts/check_hold.py $< $(addprefix --lef ,$(ECO_LEFS)) \
	  --max $(HOLD_MAX) --max-share $(HOLD_MAX_SHARE) --out $(RECOVERY_DIR)/hold_buffers.txt

# The same count on the frozen and ECO builds, which have no such target
hold-figures: $(RESULT_DIR)/6_final.def $(ECO_DIR)/6_final.def
	for build in $(RESULT_DIR) $(ECO_DIR); do \
	  python3 scripts/check_hold.py $$build/6_final.def $(addprefix --lef ,$(ECO_LEFS)) \
	    --max 1000000 --max-share 100 --out $$build/hold_buffers.txt || exit 1; \
	done

# The case has one hold buffer of each cause but the output port, and a
# copy of it a delay cell as its port buffer, which counts only when
# asked. Every bad input must be refused; this target passes only when
# each is.
check-hold-bad:
	mkdir -p $(BUILD_DIR)
	python3 scripts/check_hold.py $(HOLD_CASES)/good.def $(addprefix --lef ,$(ECO_LEFS)) \
	  --max 3 --max-share 50 | grep '^FIGURE' | grep -v _area_ | grep -v _pct > $(BUILD_DIR)/hold_case.txt
	diff $(HOLD_CASES)/expected.txt $(BUILD_DIR)/hold_case.txt
	for limits in "--max 2 --max-share 50" "--max 3 --max-share 37.5"; do \
	  if python3 scripts/check_hold.py $(HOLD_CASES)/good.def $(addprefix --lef ,$(ECO_LEFS)) \
	       $$limits > /dev/null; then \
	    echo "check_hold passed good.def with $$limits"; exit 1; \
	  fi; \
	done
	for case in unread cell; do \
	  if python3 scripts/check_hold.py $(HOLD_CASES)/bad_$$case.def $(addprefix --lef ,$(ECO_LEFS)) \
	       --max 3 --max-share 50 > /dev/null 2>&1; then \
	    echo "check_hold accepted bad_$$case.def"; exit 1; \
	  fi; \
	done
	bash $(HOLD_CASES)/run_spares.sh $(BUILD_DIR)/hold_spare_cases $(ECO_LEFS)
	python3 scripts/check_hold.py $(HOLD_CASES)/port_delay.def $(addprefix --lef ,$(ECO_LEFS)) \
	  --max 3 --max-share 50 | grep '^FIGURE port_delay_cells 1$$'
	if python3 scripts/check_hold.py $(HOLD_CASES)/port_delay.def $(addprefix --lef ,$(ECO_LEFS)) \
	     --max 3 --max-share 50 --count-port-delay > /dev/null; then \
	  echo "check_hold passed port_delay.def with its delay cell counted"; exit 1; \
	fi
	@echo "hold: the case counts as expected and every bad input was refused"

# ----------------------------------------------------------------------
# Sign-off of the routed design
# ----------------------------------------------------------------------

.PHONY: signoff

# The project's own checks run first on each routed design, then the
# whole sign-off run of each build, one after the other.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
FINAL_CHECKS  := $(BUILD_DIR)/checks/final
ECO_CHECKS    := $(BUILD_DIR)/checks/eco
RECOVERY_CHECKS := $(BUILD_DIR)/checks/recovery

.PHONY: final-checks signoff-frozen signoff-eco recovery-checks signoff-recovery

final-checks: $(RESULT_DIR)/6_final.def $(RESULT_DIR)/6_final.v $(RESULT_DIR)/3_place.def
	python3 scripts/check_floorplan.py --netlist $(RESULT_DIR)/1_synth.v --flow flow $(RESULT_DIR)/3_place.def
	python3 scripts/check_cells.py $(RESULT_DIR)/6_final.def --planned $(PLANNED_INSTANCES)
	python3 scripts/check_mesh.py $(RESULT_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(RESULT_DIR)/6_final.v CHECKS_DIR=$(FINAL_CHECKS)
	$(MAKE) xprop xprop-netlist XPROP_NETLIST=$(RESULT_DIR)/6_final.v CHECKS_DIR=$(FINAL_CHECKS)
	$(MAKE) unit-bench CHECKS_DIR=$(FINAL_CHECKS)

eco-checks: check-eco check-kit $(ECO_DIR)/6_final.v
	python3 scripts/check_cells.py $(ECO_DIR)/6_final.def --planned $(PLANNED_INSTANCES)
	python3 scripts/check_mesh.py $(ECO_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/6_final.v CHECKS_DIR=$(ECO_CHECKS)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(ECO_DIR)/6_final.v CHECKS_DIR=$(ECO_CHECKS)

signoff-frozen: final-checks $(RESULT_DIR)/6_final.gds
	$(SIGNOFF_WHOLE) signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/full

signoff-eco: eco-checks $(ECO_DIR)/6_final.gds
	$(SIGNOFF_WHOLE) signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/eco

recovery-checks: check-hold check-dropin check-kit $(RECOVERY_DIR)/6_final.v
	python3 scripts/check_cells.py $(RECOVERY_DIR)/6_final.def --planned $(PLANNED_INSTANCES)
	python3 scripts/check_mesh.py $(RECOVERY_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(RECOVERY_DIR)/6_final.v CHECKS_DIR=$(RECOVERY_CHECKS)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(RECOVERY_DIR)/6_final.v CHECKS_DIR=$(RECOVERY_CHECKS)

signoff-recovery: recovery-checks $(RECOVERY_DIR)/6_final.gds
	$(SIGNOFF_WHOLE) signoff/$(DESIGN)_recovery.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/recovery

# Parasitics of the hand-off views, as sign-off extracts them from each
# build's final layout
$(call HANDOFF_PARASITICS,frozen): $(RESULT_DIR)/6_final.def signoff/$(DESIGN).toml
	signoff run signoff/$(DESIGN).toml --only parasitics --out $(BUILD_DIR)/signoff/frozen_parasitics

$(call HANDOFF_PARASITICS,eco): $(ECO_DIR)/6_final.def signoff/$(DESIGN)_eco.toml
	signoff run signoff/$(DESIGN)_eco.toml --only parasitics --out $(BUILD_DIR)/signoff/eco_parasitics

$(call HANDOFF_PARASITICS,recovery): $(RECOVERY_DIR)/6_final.def signoff/$(DESIGN)_recovery.toml
	signoff run signoff/$(DESIGN)_recovery.toml --only parasitics \
	  --out $(BUILD_DIR)/signoff/recovery_parasitics

# The ECO starts from the frozen build's routed database, the recovery
# build from its netlist and the regrid build from the recovery floorplan,
# the speed grade is checked against the regrid build, the spare build
# starts from the speed grade's tree and the tile-number ECO from the
# spare build, so all nine come from the same checkout. Under make -j
# the builds are laid out and checked side by side, and each whole
# sign-off run waits for the lock, so only one runs at a time.
SIGNOFF_WHOLE  = flock $(BUILD_DIR)/signoff.lock signoff run
SIGNOFF_BUILDS := frozen eco recovery regrid fast spare tile-number lowpower compact

signoff: $(addprefix signoff-,$(SIGNOFF_BUILDS))

# ----------------------------------------------------------------------
# Regrid build: the recovery build with the regular grid
# ----------------------------------------------------------------------

.PHONY: early-regrid check-grid check-grid-placed check-grid-bad check-dropin-regrid \
        check-hold-regrid regrid-checks signoff-regrid

REGRID_CHECKS := $(BUILD_DIR)/checks/regrid
GRID_CHECK     = python3 scripts/check_grid.py --plan flow/grid_plan.tcl \
                   --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

early-regrid: $(REGRID_DIR)/3_place.def
	signoff run signoff/$(DESIGN)_regrid.toml --early $<

check-grid: $(REGRID_DIR)/6_final.def
	$(GRID_CHECK) $<

check-grid-placed: $(REGRID_DIR)/3_place.def
	$(GRID_CHECK) $<

# The recovery build's grid, with 26 full VDD straps against 28 VSS, must
# fail, and so must every bad case.
check-grid-bad: $(RECOVERY_DIR)/3_place.def
	mkdir -p $(BUILD_DIR)/grid_cases
	! $(GRID_CHECK) $< > $(BUILD_DIR)/grid_cases/recovery.log 2>&1
	grep "26 VDD against 28 VSS" $(BUILD_DIR)/grid_cases/recovery.log
	grep -m 1 "beyond the reach" $(BUILD_DIR)/grid_cases/recovery.log
	FLOW_HOME=$(FLOW_HOME) bash tests/cases/grid/run_cases.sh $(BUILD_DIR)/grid_cases

# Macros, rows, outline and signal pins as in the ECO build; no banned cell
check-dropin-regrid: $(ECO_DIR)/6_final.def $(REGRID_DIR)/6_final.def $(KIT_FILES)
	python3 scripts/check_dropin.py $(ECO_DIR)/6_final.def $(REGRID_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --banned $(KIT_DIR)/dont_use.txt --own-grid

check-hold-regrid: $(REGRID_DIR)/6_final.def
	python3 scripts/check_hold.py $< $(addprefix --lef ,$(ECO_LEFS)) \
	  --max $(HOLD_MAX) --max-share $(HOLD_MAX_SHARE) --out $(REGRID_DIR)/hold_buffers.txt

regrid-checks: check-grid check-hold-regrid check-dropin-regrid check-kit $(REGRID_DIR)/6_final.v
	python3 scripts/check_cells.py $(REGRID_DIR)/6_final.def --planned $(PLANNED_INSTANCES)
	python3 scripts/check_mesh.py $(REGRID_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(REGRID_DIR)/6_final.v CHECKS_DIR=$(REGRID_CHECKS)
	$(MAKE) scan-capture scan-capture-bad CAPTURE_NETLIST=$(REGRID_DIR)/6_final.v CHECKS_DIR=$(REGRID_CHECKS)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(REGRID_DIR)/6_final.v CHECKS_DIR=$(REGRID_CHECKS)

signoff-regrid: regrid-checks $(REGRID_DIR)/6_final.gds
	$(SIGNOFF_WHOLE) signoff/$(DESIGN)_regrid.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/regrid

$(call HANDOFF_PARASITICS,regrid): $(REGRID_DIR)/6_final.def signoff/$(DESIGN)_regrid.toml
	signoff run signoff/$(DESIGN)_regrid.toml --only parasitics --out $(BUILD_DIR)/signoff/regrid_parasitics

# ----------------------------------------------------------------------
# Speed grade: the regrid recipe at an 800 ps core clock
# ----------------------------------------------------------------------

.PHONY: fast-start fast-paths check-classes-bad

FAST_START := $(BUILD_DIR)/signoff/fast_start

# Starting point: the regrid build's routed layout timed at 800 ps. It
# misses the period on a few paths, so sign-off's FAIL (exit 1) is the
# expected verdict here, and only a run that cannot be made (exit 2)
# stops the target.
fast-start: $(REGRID_DIR)/6_final.def $(REGRID_DIR)/6_final.odb $(KIT_FILES)
	signoff run signoff/$(DESIGN)_fast.toml -D layout=$(DESIGN)_regrid -D netlist=$(DESIGN) \
	  --only corners,parasitics,slack,clocks,electrical --out $(FAST_START) \
	  || [ $$? -eq 1 ]
	$(call path_report,$(FAST_START),$(REGRID_DIR)/6_final.odb,$(BUILD_DIR)/paths/start,$(FAST_SDC))

# The case must give its figures and every spoiled one be refused.
check-classes-bad:
	bash tests/cases/classes/run_cases.sh $(BUILD_DIR)/class_cases

# The same tables for the speed grade, from its whole sign-off run
fast-paths: $(FAST_DIR)/6_final.odb
	$(call path_report,$(BUILD_DIR)/signoff/fast,$<,$(BUILD_DIR)/paths/fast,$(FAST_SDC))

.PHONY: early-fast check-grid-fast check-grid-fast-placed check-dropin-fast check-hold-fast fast-checks signoff-fast

FAST_CHECKS := $(BUILD_DIR)/checks/fast

early-fast: $(FAST_DIR)/3_place.def
	signoff run signoff/$(DESIGN)_fast.toml --early $<

check-grid-fast: $(FAST_DIR)/6_final.def
	$(GRID_CHECK) $<

check-grid-fast-placed: $(FAST_DIR)/3_place.def
	$(GRID_CHECK) $<

# Macros, rows, outline, grid and signal pins as in the regrid build; no
# banned cell
check-dropin-fast: $(REGRID_DIR)/6_final.def $(FAST_DIR)/6_final.def $(KIT_FILES)
	python3 scripts/check_dropin.py $(REGRID_DIR)/6_final.def $(FAST_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --banned $(KIT_DIR)/dont_use.txt

# The speed grade's port delay cells count as hold cells.
check-hold-fast: $(FAST_DIR)/6_final.def
	python3 scripts/check_hold.py $< $(addprefix --lef ,$(ECO_LEFS)) --count-port-delay \
	  --max $(HOLD_MAX) --max-share $(HOLD_MAX_SHARE) --out $(FAST_DIR)/hold_buffers.txt

fast-checks: check-grid-fast check-hold-fast check-dropin-fast check-kit $(FAST_DIR)/6_final.v
	python3 scripts/check_cells.py $(FAST_DIR)/6_final.def --planned $(PLANNED_INSTANCES)
	python3 scripts/check_mesh.py $(FAST_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(FAST_DIR)/6_final.v CHECKS_DIR=$(FAST_CHECKS)
	$(MAKE) scan-capture scan-capture-bad CAPTURE_NETLIST=$(FAST_DIR)/6_final.v CHECKS_DIR=$(FAST_CHECKS)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(FAST_DIR)/6_final.v CHECKS_DIR=$(FAST_CHECKS)

signoff-fast: fast-checks $(FAST_DIR)/6_final.gds
	$(SIGNOFF_WHOLE) signoff/$(DESIGN)_fast.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/fast

$(call HANDOFF_PARASITICS,fast): $(FAST_DIR)/6_final.def signoff/$(DESIGN)_fast.toml
	signoff run signoff/$(DESIGN)_fast.toml --only parasitics --out $(BUILD_DIR)/signoff/fast_parasitics

# ----------------------------------------------------------------------
# Spare build: the speed grade with spare cells
# ----------------------------------------------------------------------

.PHONY: early-spare check-grid-spare check-dropin-spare check-hold-spare spare-checks signoff-spare

SPARE_CHECKS := $(BUILD_DIR)/checks/spare
SPARE_LIST   := $(SPARE_DIR)/spares.txt

# The spare build shares the speed grade's placement; its spares come
# after the tree.
early-spare: $(FAST_DIR)/3_place.def
	signoff run signoff/$(DESIGN)_spare.toml --early $<

check-grid-spare: $(SPARE_DIR)/6_final.def
	$(GRID_CHECK) $<

check-dropin-spare: $(REGRID_DIR)/6_final.def $(SPARE_DIR)/6_final.def $(KIT_FILES)
	python3 scripts/check_dropin.py $(REGRID_DIR)/6_final.def $(SPARE_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --banned $(KIT_DIR)/dont_use.txt

# Spares and their tie cells are left out of the standard cells.
check-hold-spare: $(SPARE_DIR)/6_final.def
	python3 scripts/check_hold.py $< $(addprefix --lef ,$(ECO_LEFS)) --count-port-delay \
	  --spares $(SPARE_LIST) --max $(HOLD_MAX) --max-share $(HOLD_MAX_SHARE) --out $(SPARE_DIR)/hold_buffers.txt

spare-checks: check-grid-spare check-hold-spare check-dropin-spare check-masks-spare check-kit $(SPARE_DIR)/6_final.v
	python3 scripts/check_cells.py $(SPARE_DIR)/6_final.def --planned $(PLANNED_INSTANCES)
	python3 scripts/check_mesh.py $(SPARE_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(SPARE_DIR)/6_final.v CHECKS_DIR=$(SPARE_CHECKS) SCAN_SPARES=$(SPARE_LIST)
	$(MAKE) scan-capture scan-capture-bad CAPTURE_NETLIST=$(SPARE_DIR)/6_final.v CHECKS_DIR=$(SPARE_CHECKS) \
	  CAPTURE_SPARES=$(SPARE_LIST)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(SPARE_DIR)/6_final.v CHECKS_DIR=$(SPARE_CHECKS)

signoff-spare: spare-checks $(SPARE_DIR)/6_final.gds
	$(SIGNOFF_WHOLE) signoff/$(DESIGN)_spare.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/spare

$(call HANDOFF_PARASITICS,spare): $(SPARE_DIR)/6_final.def signoff/$(DESIGN)_spare.toml
	signoff run signoff/$(DESIGN)_spare.toml --only parasitics --out $(BUILD_DIR)/signoff/spare_parasitics

# ----------------------------------------------------------------------
# Tile-number ECO: patched sources
# ----------------------------------------------------------------------

.PHONY: tile-number-src

TILE_PATCHES := $(sort $(wildcard eco/tile_number/*.patch))

STAMP_INPUTS_tile_src := design.json scripts/patched_design.py $(TILE_PATCHES) \
                         $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f)

tile-number-src: $(TILE_SRC)/design.json

# The patches apply to a copy of the RTL, the model and the bench, and the
# copy's design description names the patched files.
$(TILE_SRC)/design.json: $(STAMP_DIR)/tile_src.sha
	rm -rf $(TILE_SRC)
	mkdir -p $(TILE_SRC)
	cp -r rtl model tb $(TILE_SRC)/
	for patch in $(TILE_PATCHES); do patch -s -p1 -d $(TILE_SRC) < $$patch || exit 1; done
	python3 scripts/patched_design.py design.json $(TILE_SRC) > $@

# ----------------------------------------------------------------------
# Low-power build: patched sources
# ----------------------------------------------------------------------

.PHONY: lowpower-src early-lowpower

LOWPOWER_PATCHES := $(sort $(wildcard eco/lowpower/*.patch))

STAMP_INPUTS_lowpower_src := design.json scripts/patched_design.py $(LOWPOWER_PATCHES) \
                             $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f)

lowpower-src: $(LOWPOWER_SRC)/design.json

# As for the tile number: the patches apply to a copy, whose design
# description names the patched files.
$(LOWPOWER_SRC)/design.json: $(STAMP_DIR)/lowpower_src.sha
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)
	cp -r rtl model tb $(LOWPOWER_SRC)/
	for patch in $(LOWPOWER_PATCHES); do patch -s -p1 -d $(LOWPOWER_SRC) < $$patch || exit 1; done
	python3 scripts/patched_design.py design.json $(LOWPOWER_SRC) > $@

# A level that CI does not lay out: its synthesized netlist
early-lowpower: $(LOWPOWER_DIR)/1_synth.v
	signoff run signoff/$(DESIGN)_lowpower.toml --early $<

# ----------------------------------------------------------------------
# Low-power build: checks and sign-off
# ----------------------------------------------------------------------

.PHONY: check-grid-lowpower check-dropin-lowpower check-hold-lowpower lowpower-checks signoff-lowpower \
        lowpower-power-table

LOWPOWER_CHECKS := $(BUILD_DIR)/checks/lowpower

check-grid-lowpower: $(LOWPOWER_DIR)/6_final.def
	$(GRID_CHECK) $<

# Macros, rows, outline, grid and signal pins as in the regrid build; no
# banned cell
check-dropin-lowpower: $(REGRID_DIR)/6_final.def $(LOWPOWER_DIR)/6_final.def $(KIT_FILES)
	python3 scripts/check_dropin.py $(REGRID_DIR)/6_final.def $(LOWPOWER_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --banned $(KIT_DIR)/dont_use.txt

check-hold-lowpower: $(LOWPOWER_DIR)/6_final.def
	python3 scripts/check_hold.py $< $(addprefix --lef ,$(ECO_LEFS)) \
	  --max $(HOLD_MAX) --max-share $(HOLD_MAX_SHARE) --out $(LOWPOWER_DIR)/hold_buffers.txt

# The floorplan check reads the tree stage's layout, where the regrid
# recipe first stitches the chains.
lowpower-checks: check-grid-lowpower check-hold-lowpower check-dropin-lowpower check-kit $(LOWPOWER_DIR)/6_final.v \
                 $(LOWPOWER_DIR)/5_cts.def
	python3 scripts/check_floorplan.py --netlist $(LOWPOWER_DIR)/1_synth.v --flow flow $(LOWPOWER_DIR)/5_cts.def
	python3 scripts/check_cells.py $(LOWPOWER_DIR)/6_final.def --planned $(PLANNED_INSTANCES)
	python3 scripts/check_mesh.py $(LOWPOWER_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(LOWPOWER_DIR)/6_final.v CHECKS_DIR=$(LOWPOWER_CHECKS)
	$(MAKE) scan-capture scan-capture-bad CAPTURE_NETLIST=$(LOWPOWER_DIR)/6_final.v CHECKS_DIR=$(LOWPOWER_CHECKS)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(LOWPOWER_DIR)/6_final.v XPROP_DESIGN=$(LOWPOWER_SRC)/design.json \
	  CHECKS_DIR=$(LOWPOWER_CHECKS)
	$(MAKE) lowpower-lockstep lowpower-lockstep-bad

signoff-lowpower: lowpower-checks $(LOWPOWER_DIR)/6_final.gds $(LOWPOWER_SRC)/design.json $(LOWPOWER_DIR)/1_synth.v
	$(SIGNOFF_WHOLE) signoff/$(DESIGN)_lowpower.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/lowpower

# The power table of the specification, from the last whole sign-off run
lowpower-power-table: $(LOWPOWER_DIR)/6_final.v
	python3 scripts/power_table.py $(BUILD_DIR)/signoff/lowpower/power/instances.tsv \
	  $(BUILD_DIR)/signoff/lowpower/activity/activity.tcl $< --summary

$(call HANDOFF_PARASITICS,lowpower): $(LOWPOWER_DIR)/6_final.def signoff/$(DESIGN)_lowpower.toml
	signoff run signoff/$(DESIGN)_lowpower.toml --only parasitics --out $(BUILD_DIR)/signoff/lowpower_parasitics

# ----------------------------------------------------------------------
# Compact build: checks and sign-off
# ----------------------------------------------------------------------

.PHONY: early-compact check-grid-compact check-grid-compact-placed check-hold-compact \
        check-floorplan-compact check-floorplan-compact-bad compare-pins-order-bad compact-figures \
        compact-checks signoff-compact

COMPACT_CHECKS     := $(BUILD_DIR)/checks/compact
COMPACT_GRID_CHECK  = python3 scripts/check_grid.py --plan flow/grid_plan_compact.tcl \
                        --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FIGURE_LEFS        := $(addprefix --lef $(PLATFORM_DIR)/lef/, asap7sc7p5t_28_L_1x_220121a.lef \
                        asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_256x32.lef)

early-compact: $(COMPACT_DIR)/3_place.def
	signoff run signoff/$(DESIGN)_compact.toml --early $<

check-grid-compact: $(COMPACT_DIR)/6_final.def
	$(COMPACT_GRID_CHECK) $<

check-grid-compact-placed: $(COMPACT_DIR)/3_place.def
	$(COMPACT_GRID_CHECK) $<

check-hold-compact: $(COMPACT_DIR)/6_final.def
	python3 scripts/check_hold.py $< $(addprefix --lef ,$(ECO_LEFS)) --count-port-delay \
	  --max $(HOLD_MAX) --max-share $(HOLD_MAX_SHARE) --out $(COMPACT_DIR)/hold_buffers.txt

# The chains are stitched in the tree stage, so the floorplan check reads
# its layout, against the compact plan.
check-floorplan-compact: $(COMPACT_DIR)/5_cts.def $(COMPACT_DIR)/1_synth.v
	python3 scripts/check_floorplan.py --plan flow/compact_plan.tcl --place-script place_compact.tcl \
	  --netlist $(COMPACT_DIR)/1_synth.v --flow flow $<

check-floorplan-compact-bad:
	bash tests/cases/floorplan/run_cases.sh $(BUILD_DIR)/floorplan_cases

compare-pins-order-bad:
	bash tests/cases/pins/run_order_cases.sh $(BUILD_DIR)/pins_order_case

# Cell area, density and vertical guides by region, of the low-power and
# compact builds at placement and global route
compact-figures: $(LOWPOWER_DIR)/3_place.def $(LOWPOWER_DIR)/4_grt.odb $(COMPACT_DIR)/3_place.def \
                 $(COMPACT_DIR)/4_grt.odb
	python3 scripts/floorplan_figures.py $(LOWPOWER_DIR)/3_place.def $(FIGURE_LEFS) \
	  --guides $(LOWPOWER_DIR)/4_grt.guide
	python3 scripts/floorplan_figures.py $(COMPACT_DIR)/3_place.def $(FIGURE_LEFS) \
	  --guides $(COMPACT_DIR)/4_grt.guide

compact-checks: check-grid-compact check-hold-compact check-floorplan-compact check-kit $(COMPACT_DIR)/6_final.v
	python3 scripts/check_cells.py $(COMPACT_DIR)/6_final.def --planned $(PLANNED_INSTANCES)
	python3 scripts/check_mesh.py $(COMPACT_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(COMPACT_DIR)/6_final.v CHECKS_DIR=$(COMPACT_CHECKS)
	$(MAKE) scan-capture scan-capture-bad CAPTURE_NETLIST=$(COMPACT_DIR)/6_final.v CHECKS_DIR=$(COMPACT_CHECKS)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(COMPACT_DIR)/6_final.v XPROP_DESIGN=$(LOWPOWER_SRC)/design.json \
	  CHECKS_DIR=$(COMPACT_CHECKS)

# The pin order is judged against the regrid build's final layout.
signoff-compact: compact-checks $(COMPACT_DIR)/6_final.gds $(LOWPOWER_SRC)/design.json $(COMPACT_DIR)/1_synth.v \
                 $(REGRID_DIR)/6_final.def
	$(SIGNOFF_WHOLE) signoff/$(DESIGN)_compact.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/compact

$(call HANDOFF_PARASITICS,compact): $(COMPACT_DIR)/6_final.def signoff/$(DESIGN)_compact.toml
	signoff run signoff/$(DESIGN)_compact.toml --only parasitics --out $(BUILD_DIR)/signoff/compact_parasitics

# ----------------------------------------------------------------------
# Tile-number ECO: checks and sign-off
# ----------------------------------------------------------------------

.PHONY: early-tile-number check-masks check-masks-bad check-dropin-tile-number check-hold-tile-number \
        tile-number-checks signoff-tile-number

TILE_CHECKS := $(BUILD_DIR)/checks/tile_number

# A level that CI does not lay out: its synthesized netlist
early-tile-number: $(TILE_DIR)/1_synth.v
	signoff run signoff/$(DESIGN)_tile_number.toml --early $<

# Masks that differ between the spare build and the ECO; a base layer fails.
check-masks: $(SPARE_DIR)/6_final.gds $(TILE_DIR)/6_final.gds
	python3 scripts/compare_masks.py $(SPARE_DIR)/6_final.gds $(TILE_DIR)/6_final.gds \
	  | tee $(TILE_DIR)/masks.txt

# The spare build's scan enable stage wires spares in metal alone, so its
# final masks differ from its finished layout's in no base layer.
check-masks-spare: $(SPARE_DIR)/6_finish.gds $(SPARE_DIR)/6_final.gds
	python3 scripts/compare_masks.py $(SPARE_DIR)/6_finish.gds $(SPARE_DIR)/6_final.gds \
	  | tee $(SPARE_DIR)/masks.txt

check-masks-bad: $(FAST_DIR)/6_final.gds
	bash tests/cases/masks/run_cases.sh $(BUILD_DIR)/mask_cases $<

check-dropin-tile-number: $(REGRID_DIR)/6_final.def $(TILE_DIR)/6_final.def $(KIT_FILES)
	python3 scripts/check_dropin.py $(REGRID_DIR)/6_final.def $(TILE_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --banned $(KIT_DIR)/dont_use.txt

# The ECO's spare list adds the tie cells that the ports freed.
check-hold-tile-number: $(TILE_DIR)/6_final.def
	python3 scripts/check_hold.py $< $(addprefix --lef ,$(ECO_LEFS)) --count-port-delay \
	  --spares $(TILE_DIR)/spares.txt --max $(HOLD_MAX) --max-share $(HOLD_MAX_SHARE) --out $(TILE_DIR)/hold_buffers.txt

tile-number-checks: check-masks check-masks-bad check-hold-tile-number check-dropin-tile-number check-kit $(TILE_DIR)/6_final.v
	$(GRID_CHECK) $(TILE_DIR)/6_final.def
	python3 scripts/check_cells.py $(TILE_DIR)/6_final.def --planned $(PLANNED_INSTANCES)
	python3 scripts/check_mesh.py $(TILE_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(TILE_DIR)/6_final.v CHECKS_DIR=$(TILE_CHECKS) SCAN_SPARES=$(TILE_DIR)/spares.txt
	$(MAKE) scan-capture scan-capture-bad CAPTURE_NETLIST=$(TILE_DIR)/6_final.v CHECKS_DIR=$(TILE_CHECKS) \
	  CAPTURE_SPARES=$(TILE_DIR)/spares.txt
	$(MAKE) xprop-netlist XPROP_NETLIST=$(TILE_DIR)/6_final.v CHECKS_DIR=$(TILE_CHECKS)

signoff-tile-number: tile-number-checks $(TILE_DIR)/6_final.gds $(TILE_SRC)/design.json $(TILE_DIR)/1_synth.v
	$(SIGNOFF_WHOLE) signoff/$(DESIGN)_tile_number.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/tile_number

$(call HANDOFF_PARASITICS,tile_number): $(TILE_DIR)/6_final.def signoff/$(DESIGN)_tile_number.toml
	signoff run signoff/$(DESIGN)_tile_number.toml --only parasitics --out $(BUILD_DIR)/signoff/tile_number_parasitics

# ----------------------------------------------------------------------
# Drop estimate of the grid plan
# ----------------------------------------------------------------------

.PHONY: grid-estimate

# Planning aid for the regular grid: the recovery build's signed-off
# placement and cell power, solved with its own grid and with the plan's
# (flow/grid_estimate.tcl), then compared by scripts/drop_map.py. It needs
# the recovery build's sign-off run.
GRID_ESTIMATE_FROM ?= $(BUILD_DIR)/signoff/recovery
GRID_ESTIMATE_DIR  := $(BUILD_DIR)/grid_estimate

grid-estimate:
	test -f $(GRID_ESTIMATE_FROM)/layout/final.odb
	for grid in kept plan; do \
	  mkdir -p $(GRID_ESTIMATE_DIR)/$$grid; \
	  cp $(GRID_ESTIMATE_FROM)/ir/VDD.tcl $(GRID_ESTIMATE_FROM)/ir/VSS.tcl $(GRID_ESTIMATE_DIR)/$$grid/; \
	  for net in VDD VSS; do \
	    LAYOUT=$(GRID_ESTIMATE_FROM)/layout/final.odb POWER_FROM=$(GRID_ESTIMATE_FROM)/ir NET=$$net \
	      OUT=$(GRID_ESTIMATE_DIR)/$$grid GRID=$$([ $$grid = plan ] && echo flow/pdn_grid.tcl) \
	      openroad -no_init -exit flow/grid_estimate.tcl > $(GRID_ESTIMATE_DIR)/$$grid/$$net.log 2>&1 & \
	  done; \
	  wait; \
	  for net in VDD VSS; do grep -q '^estimate: finished' $(GRID_ESTIMATE_DIR)/$$grid/$$net.log \
	    || { tail -n 5 $(GRID_ESTIMATE_DIR)/$$grid/$$net.log; exit 1; }; done; \
	done
	python3 scripts/drop_map.py $(GRID_ESTIMATE_DIR)/kept $(GRID_ESTIMATE_DIR)/plan --stacks 8 \
	  | tee $(GRID_ESTIMATE_DIR)/drop_map.txt

# ----------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------

check-floorplan: $(RESULT_DIR)/3_place.def $(RESULT_DIR)/1_synth.v
	python3 scripts/check_floorplan.py --netlist $(RESULT_DIR)/1_synth.v --flow flow $<

# The bad case must be refused; this target passes only when it is.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --flow flow tests/cases/floorplan_bad.def

# ----------------------------------------------------------------------
# Own checks on the placed design
# ----------------------------------------------------------------------

PLANNED_INSTANCES := 37500

.PHONY: check-cells check-mesh checks-bad

check-cells: $(RESULT_DIR)/3_place.def
	python3 scripts/check_cells.py $< --planned $(PLANNED_INSTANCES)

check-mesh: $(RESULT_DIR)/1_synth.v $(RESULT_DIR)/3_place.v
	python3 scripts/check_mesh.py $(RESULT_DIR)/1_synth.v
	python3 scripts/check_mesh.py $(RESULT_DIR)/3_place.v

# Every bad input must be refused; this target passes only when each is.
checks-bad: check-floorplan-bad check-kit-bad check-eco-bad check-hold-bad check-dropin-bad \
            check-abstract-bad check-timing-bad check-grid-bad check-grid-script-bad \
            check-classes-bad check-floorplan-compact-bad compare-pins-order-bad
	$(MAKE) -C tests/cases/checks

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_CI := lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-builds ci-checks ci-runs ci-capture check-parallel-bad

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI) --out $(BUILD_DIR)/signoff/ci

# What the sign-off runs of CI read, built one after the other
ci-builds: ci-flow $(RECOVERY_DIR)/3_place.def $(REGRID_DIR)/3_place.def $(FAST_DIR)/3_place.def \
           $(TILE_SRC)/design.json $(TILE_DIR)/1_synth.v $(LOWPOWER_SRC)/design.json $(LOWPOWER_DIR)/1_synth.v \
           $(COMPACT_DIR)/3_place.def

# Load, capture and unload on the frozen build's placed netlist, which CI
# lays out, with the check's bad inputs
ci-capture: $(RESULT_DIR)/3_place.v
	$(MAKE) scan-capture scan-capture-bad CAPTURE_NETLIST=$< CHECKS_DIR=$(BUILD_DIR)/checks/ci_capture

# The project's own checks, whose simulations are short
ci-checks: ci-builds
	$(MAKE) unit-bench xprop check-floorplan check-cells check-mesh scan-shift checks-bad equivalence \
	  check-grid-placed check-grid-fast-placed check-grid-compact-placed tile-bench tile-mutants \
	  lowpower-lockstep lowpower-lockstep-bad equivalence-lowpower-gates equivalence-lowpower-gates-bad \
	  ci-capture check-parallel-bad crossing-bench crossing-bench-bad

# The sign-off runs read only built files and write each to a folder of
# its own, so they run four at a time beside the checks above: the
# bench, coverage and mutants of
# the frozen RTL and of the two patched copies, and the early run of
# every build (ECO on the frozen placement, the spare build on the speed
# grade's, the tile-number and low-power builds on their netlists, the
# compact build on its placement).
CI_RUNS := $(BUILD_DIR)/ci/runs.txt

ci-runs: ci-builds
	mkdir -p $(BUILD_DIR)/ci
	printf '%s\n' \
	  "checks $(MAKE) ci-checks" \
	  "signoff_frozen signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI) --out $(BUILD_DIR)/signoff/ci" \
	  "signoff_tile_number signoff run signoff/$(DESIGN)_tile_number.toml --only $(SIGNOFF_CI) --out $(BUILD_DIR)/signoff/ci_tile_number" \
	  "signoff_lowpower signoff run signoff/$(DESIGN)_lowpower.toml --only $(SIGNOFF_CI) --out $(BUILD_DIR)/signoff/ci_lowpower" \
	  "early_frozen signoff run signoff/$(DESIGN).toml --early $(RESULT_DIR)/3_place.def" \
	  "early_eco signoff run signoff/$(DESIGN)_eco.toml --early $(RESULT_DIR)/3_place.def" \
	  "early_recovery signoff run signoff/$(DESIGN)_recovery.toml --early $(RECOVERY_DIR)/3_place.def" \
	  "early_regrid signoff run signoff/$(DESIGN)_regrid.toml --early $(REGRID_DIR)/3_place.def" \
	  "early_fast signoff run signoff/$(DESIGN)_fast.toml --early $(FAST_DIR)/3_place.def" \
	  "early_spare signoff run signoff/$(DESIGN)_spare.toml --early $(FAST_DIR)/3_place.def" \
	  "early_tile_number signoff run signoff/$(DESIGN)_tile_number.toml --early $(TILE_DIR)/1_synth.v" \
	  "early_lowpower signoff run signoff/$(DESIGN)_lowpower.toml --early $(LOWPOWER_DIR)/1_synth.v" \
	  "early_compact signoff run signoff/$(DESIGN)_compact.toml --early $(COMPACT_DIR)/3_place.def" \
	  > $(CI_RUNS)
	python3 scripts/parallel_runs.py $(CI_RUNS) --jobs 5 --logs $(BUILD_DIR)/ci/logs

# The runner must fail when one of its runs fails.
check-parallel-bad:
	if python3 scripts/parallel_runs.py tests/cases/parallel/one_fails.txt --jobs 2 \
	     --logs $(BUILD_DIR)/parallel_case > $(BUILD_DIR)/parallel_case.log 2>&1; then \
	  echo "parallel_runs passed a list with a failing run"; exit 1; \
	fi
	grep -q '^parallel: 3 of 4 runs passed; failed: broken$$' $(BUILD_DIR)/parallel_case.log

ci: ci-builds ci-runs

# ----------------------------------------------------------------------
# Abstract against GDS
# ----------------------------------------------------------------------

.PHONY: check-abstract check-abstract-bad check-timing-bad trial-pictures

# Each build's hand-off abstract against its GDS, on the stream-out's layer map
ABSTRACT_CHECK = python3 scripts/check_abstract.py --lef $(1)/handoff/$(DESIGN).lef \
                   --gds $(1)/handoff/$(DESIGN).gds --cell $(DESIGN) \
                   --tech $(PLATFORM_DIR)/KLayout/asap7.lyt

# A copy of the recovery build's abstract with apb_paddr[0] moved by
# 0.2 um must fail.
MOVED_DIR = $(RECOVERY_DIR)/trial/moved_pin

# The regrid build's supply pins are compared as its signal pins are, and
# its signal pins must equal the recovery build's. The speed grade, the
# spare build and the tile-number build drop in for the regrid build, so
# each abstract must equal that build's byte for byte, obstructions
# included. The compact build keeps the regrid build's pins in edge,
# layer and order only.
check-abstract:
	$(call ABSTRACT_CHECK,$(RESULT_DIR))
	$(call ABSTRACT_CHECK,$(ECO_DIR))
	$(call ABSTRACT_CHECK,$(RECOVERY_DIR))
	$(call ABSTRACT_CHECK,$(REGRID_DIR)) --supply-pins strict
	python3 scripts/compare_pins.py $(RECOVERY_DIR)/handoff/$(DESIGN).lef $(REGRID_DIR)/handoff/$(DESIGN).lef
	$(call ABSTRACT_CHECK,$(FAST_DIR)) --supply-pins strict
	python3 scripts/compare_pins.py --supply $(REGRID_DIR)/handoff/$(DESIGN).lef $(FAST_DIR)/handoff/$(DESIGN).lef
	cmp $(REGRID_DIR)/handoff/$(DESIGN).lef $(FAST_DIR)/handoff/$(DESIGN).lef
	$(call ABSTRACT_CHECK,$(SPARE_DIR)) --supply-pins strict
	python3 scripts/compare_pins.py --supply $(REGRID_DIR)/handoff/$(DESIGN).lef $(SPARE_DIR)/handoff/$(DESIGN).lef
	cmp $(REGRID_DIR)/handoff/$(DESIGN).lef $(SPARE_DIR)/handoff/$(DESIGN).lef
	$(call ABSTRACT_CHECK,$(TILE_DIR)) --supply-pins strict
	python3 scripts/compare_pins.py --supply $(REGRID_DIR)/handoff/$(DESIGN).lef $(TILE_DIR)/handoff/$(DESIGN).lef
	cmp $(REGRID_DIR)/handoff/$(DESIGN).lef $(TILE_DIR)/handoff/$(DESIGN).lef
	$(call ABSTRACT_CHECK,$(LOWPOWER_DIR)) --supply-pins strict
	python3 scripts/compare_pins.py --supply $(REGRID_DIR)/handoff/$(DESIGN).lef $(LOWPOWER_DIR)/handoff/$(DESIGN).lef
	cmp $(REGRID_DIR)/handoff/$(DESIGN).lef $(LOWPOWER_DIR)/handoff/$(DESIGN).lef
	$(call ABSTRACT_CHECK,$(COMPACT_DIR)) --supply-pins strict
	python3 scripts/compare_pins.py --order $(REGRID_DIR)/handoff/$(DESIGN).lef $(COMPACT_DIR)/handoff/$(DESIGN).lef
	FLOW_HOME=$(FLOW_HOME) bash tests/cases/abstract/run_cases.sh $(BUILD_DIR)/abstract_case $(RECOVERY_DIR)/handoff
	bash tests/cases/pins/run_cases.sh $(BUILD_DIR)/pins_case $(RECOVERY_DIR)/handoff/$(DESIGN).lef \
	  $(ECO_DIR)/handoff/$(DESIGN).lef
	mkdir -p $(MOVED_DIR)/handoff
	sed '/^  PIN apb_paddr\[0\]$$/,/^  END apb_paddr\[0\]$$/s/RECT  4.416 148.7 4.448 148.77/RECT  4.616 148.7 4.648 148.77/' \
	  $(RECOVERY_DIR)/handoff/$(DESIGN).lef > $(MOVED_DIR)/handoff/$(DESIGN).lef
	! cmp -s $(RECOVERY_DIR)/handoff/$(DESIGN).lef $(MOVED_DIR)/handoff/$(DESIGN).lef
	ln -sf $(abspath $(RECOVERY_DIR))/handoff/$(DESIGN).gds $(MOVED_DIR)/handoff/$(DESIGN).gds
	! $(call ABSTRACT_CHECK,$(MOVED_DIR)) > $(MOVED_DIR)/check.log
	grep 'FAIL.*apb_paddr\[0\]' $(MOVED_DIR)/check.log

# The good case must pass and every spoiled one be refused.
check-timing-bad:
	bash tests/cases/timing/run_compare_cases.sh $(BUILD_DIR)/compare_cases

check-abstract-bad:
	FLOW_HOME=$(FLOW_HOME) bash tests/cases/abstract/run_cases.sh $(BUILD_DIR)/abstract_case

# Pictures of the trial top, from the DEF that the trial writes
trial-pictures: $(addsuffix /trial/layout/psd_trial.png,$(RESULT_DIR) $(ECO_DIR) $(RECOVERY_DIR) $(REGRID_DIR) \
                  $(FAST_DIR) $(SPARE_DIR) $(TILE_DIR) $(LOWPOWER_DIR))

$(BUILD_DIR)/%/trial/layout/psd_trial.png: $(BUILD_DIR)/%/trial/layout/psd_trial.def tests/cases/trial/picture.tcl
	QT_QPA_PLATFORM=offscreen TRIAL_LEF=$(BUILD_DIR)/$*/handoff/$(DESIGN).lef DEF=$< IMAGE=$(abspath $@) \
	  openroad -no_init -exit tests/cases/trial/picture.tcl > $(@D)/picture.log 2>&1
