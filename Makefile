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

include tools/synth.mk
include tools/pnr.mk
-include tools/sim.mk

.PHONY: ci-flow early pictures check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------

ci-flow: synth floorplan place

early: $(RESULT_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $<

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

pictures: $(RESULT_DIR)/3_place.png

$(RESULT_DIR)/3_place.png: $(RESULT_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) \
	  CONGESTION_IMAGE=$(abspath $(RESULT_DIR)/3_place_congestion.png) \
	  openroad -no_init -exit flow/picture.tcl > $(RESULT_DIR)/picture.log 2>&1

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
checks-bad: check-floorplan-bad
	$(MAKE) -C tests/cases/checks

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_CI := lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI) --out $(BUILD_DIR)/signoff/ci

ci: ci-signoff unit-bench xprop ci-flow check-floorplan check-cells check-mesh scan-shift checks-bad eqcheck early
