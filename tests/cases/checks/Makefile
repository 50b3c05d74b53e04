# ----------------------------------------------------------------------
# Makefile    Bad inputs that each project check must reject
# ----------------------------------------------------------------------

ROOT  := ../../..
CASES := tests/cases/checks
OUT   := build/checks/bad

.PHONY: all cells mesh scan xprop

all: cells mesh scan xprop
	@echo "checks: every bad input was rejected"

# Too many SLVT cells, one drive-1 SLVT cell and one five-input AOI
cells:
	@mkdir -p $(ROOT)/$(OUT)
	cd $(ROOT) && ! python3 scripts/check_cells.py $(CASES)/cells_slvt_heavy.def --planned 12 > $(OUT)/cells.log
	grep -q '^MISS slvt_share' $(ROOT)/$(OUT)/cells.log
	grep -q '^MISS banned_share' $(ROOT)/$(OUT)/cells.log

# One mesh bit with a single register stage
mesh:
	@mkdir -p $(ROOT)/$(OUT)
	cd $(ROOT) && ! python3 scripts/check_mesh.py $(CASES)/mesh_one_stage.v \
	    --data-bits 2 --ctrl-bits 1 > $(OUT)/mesh.log
	grep -q '^MISS reached port mesh_in_data\[1\]' $(ROOT)/$(OUT)/mesh.log

# Chain 5 traces but its second flop never shifts
scan:
	! $(MAKE) -C $(ROOT) -f tools/sim.mk scan-shift SIM_MODELS= \
	    SCAN_NETLIST=$(CASES)/scan_se_low.v CHECKS_DIR=$(OUT)
	grep -q 'scan: chain 5 shift' $(ROOT)/$(OUT)/scan/shift.log
	! grep -q 'scan: chain [0-46-7] shift' $(ROOT)/$(OUT)/scan/shift.log

# A stream valid that no reset reaches
xprop:
	! $(MAKE) -C $(ROOT) -f tools/sim.mk xprop SIM_MODELS= \
	    XPROP_DESIGN=$(CASES)/xprop_unreset.json CHECKS_DIR=$(OUT)
	grep -q 'idx_tvalid x' $(ROOT)/$(OUT)/xprop/rtl.log
