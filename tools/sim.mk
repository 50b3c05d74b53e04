# ----------------------------------------------------------------------
# sim.mk    Poppy rules for the scan shift and reset checks
# ----------------------------------------------------------------------

SIM           ?= poppy sim
SIM_FLAGS     ?= -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 --seed 1
SIM_MODELS    ?= $(wildcard sim/*.sv)
CHECKS_DIR    ?= build/checks
SCAN_NETLIST  ?= build/psd_top/3_place.v
SCAN_SPARES   ?=
XPROP_DESIGN  ?= design.json
XPROP_NETLIST ?= build/psd_top/1_synth.v

.PHONY: scan-shift xprop xprop-netlist

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan \
	    --models $(SIM_MODELS) $(if $(SCAN_SPARES),--spares $(SCAN_SPARES)) \
	    > $(CHECKS_DIR)/scan/trace.log; \
	    status=$$?; cat $(CHECKS_DIR)/scan/trace.log; exit $$status
	$(SIM) $(SIM_FLAGS) --top psd_scan_tb -f $(CHECKS_DIR)/scan/cells.f $(SIM_MODELS) \
	    $(SCAN_NETLIST) tb/scan/psd_scan_tb.sv -f $(CHECKS_DIR)/scan/chains.f \
	    > $(CHECKS_DIR)/scan/shift.log 2>&1; \
	    status=$$?; grep -E '^(scan:|SCAN|ERROR|FATAL)' $(CHECKS_DIR)/scan/shift.log | head -40; exit $$status
	grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/shift.log

# ----------------------------------------------------------------------
# Four-state run from X through both resets
# ----------------------------------------------------------------------

xprop:
	@mkdir -p $(CHECKS_DIR)/xprop
	python3 scripts/xprop.py $(CHECKS_DIR)/xprop --design $(XPROP_DESIGN) --models $(SIM_MODELS)
	$(SIM) $(SIM_FLAGS) --top psd_xprop_tb -f $(CHECKS_DIR)/xprop/files.f tb/xprop/psd_xprop_tb.sv \
	    > $(CHECKS_DIR)/xprop/rtl.log 2>&1; \
	    status=$$?; grep -E '^(xprop:|XPROP|ERROR|FATAL)' $(CHECKS_DIR)/xprop/rtl.log | head -40; exit $$status
	grep -q '^XPROP PASS' $(CHECKS_DIR)/xprop/rtl.log

xprop-netlist:
	@mkdir -p $(CHECKS_DIR)/xprop_netlist
	python3 scripts/xprop.py $(CHECKS_DIR)/xprop_netlist --netlist $(XPROP_NETLIST) --models $(SIM_MODELS)
	$(SIM) $(SIM_FLAGS) --top psd_xprop_tb -f $(CHECKS_DIR)/xprop_netlist/files.f tb/xprop/psd_xprop_tb.sv \
	    > $(CHECKS_DIR)/xprop_netlist/netlist.log 2>&1; \
	    status=$$?; grep -E '^(xprop:|XPROP|ERROR|FATAL)' $(CHECKS_DIR)/xprop_netlist/netlist.log | head -40; exit $$status
	grep -q '^XPROP PASS' $(CHECKS_DIR)/xprop_netlist/netlist.log

# ----------------------------------------------------------------------
# Unit bench of psd_bank at 16 lanes
# ----------------------------------------------------------------------

.PHONY: unit-bench tools-present

unit-bench:
	@mkdir -p $(CHECKS_DIR)/unit
	$(SIM) $(SIM_FLAGS) --top psd_bank_tb -f tb/psd_bank_tb.f \
	    > $(CHECKS_DIR)/unit/psd_bank_tb.log 2>&1; \
	    status=$$?; tail -n 5 $(CHECKS_DIR)/unit/psd_bank_tb.log; exit $$status
	tail -n 3 $(CHECKS_DIR)/unit/psd_bank_tb.log | grep -q 'BENCH PASS'

# ----------------------------------------------------------------------
# Tools the flow needs
# ----------------------------------------------------------------------

tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
