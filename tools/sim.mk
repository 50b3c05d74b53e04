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
# Scan load, capture and unload against a deposited reference
# ----------------------------------------------------------------------

# The shift run is split into shards that run side by side, because the
# simulator keeps one netlist on about one thread whatever it is given.
# Two shards of one simulation and one build thread each stay within four
# threads.
CAPTURE_NETLIST  ?= build/psd_top/3_place.v
CAPTURE_SPARES   ?=
CAPTURE_SEED     ?= 1
CAPTURE_PATTERNS ?= 24
CAPTURE_SHARDS   ?= 2
CAPTURE_FLAGS    ?= -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1
CAPTURE_MAP_ARGS ?=
CAPTURE_PLUSARGS ?=
CAPTURE_SWAP     ?= 3:400:900
CAPTURE_DIR       = $(CHECKS_DIR)/capture

CAPTURE_SIM = $(SIM) $(CAPTURE_FLAGS) --top psd_capture_tb -f $(CAPTURE_DIR)/$(1) $(SIM_MODELS) \
    $(CAPTURE_NETLIST) +incdir+$(CAPTURE_DIR) tb/scan/psd_capture_tb.sv \
    +capture_map=$(CAPTURE_DIR)/capture_map.txt +capture_expected=$(CAPTURE_DIR)/expected \
    +patterns=$(CAPTURE_PATTERNS) +capture_seed=$(CAPTURE_SEED)

.PHONY: scan-capture scan-capture-bad

scan-capture:
	@mkdir -p $(CAPTURE_DIR)/expected
	@rm -f $(CAPTURE_DIR)/expected/*.mem $(CAPTURE_DIR)/*.log
	@date +%s > $(CAPTURE_DIR)/start
	python3 scripts/scan_capture.py map $(CAPTURE_NETLIST) $(CAPTURE_DIR) --models $(SIM_MODELS) \
	    $(if $(CAPTURE_SPARES),--spares $(CAPTURE_SPARES)) $(CAPTURE_MAP_ARGS) \
	    > $(CAPTURE_DIR)/map.log; \
	    status=$$?; cat $(CAPTURE_DIR)/map.log; exit $$status
	$(call CAPTURE_SIM,cells_reference.f) +capture_reference > $(CAPTURE_DIR)/reference.log 2>&1; \
	    status=$$?; grep -E '^(capture:|CAPTURE|ERROR|FATAL)' $(CAPTURE_DIR)/reference.log | head -40; \
	    if [ $$status -ne 0 ]; then \
	        python3 scripts/scan_capture.py summary $(CAPTURE_DIR)/reference.log > $(CAPTURE_DIR)/capture.log; \
	        tail -n 1 $(CAPTURE_DIR)/capture.log; exit 1; \
	    fi
	for shard in $$(seq 0 $$(($(CAPTURE_SHARDS) - 1))); do \
	    $(call CAPTURE_SIM,cells_shift.f) +capture_shard=$$shard +capture_shards=$(CAPTURE_SHARDS) \
	        $(CAPTURE_PLUSARGS) > $(CAPTURE_DIR)/shift_$$shard.log 2>&1 & \
	done; \
	wait
	python3 scripts/scan_capture.py summary $(CAPTURE_DIR)/reference.log $(CAPTURE_DIR)/shift_*.log \
	    --seconds $$(( $$(date +%s) - $$(cat $(CAPTURE_DIR)/start) )) > $(CAPTURE_DIR)/capture.log; \
	    status=$$?; grep -Ev ' position [0-9]+ ' $(CAPTURE_DIR)/capture.log | tail -n 40; exit $$status
	tail -n 1 $(CAPTURE_DIR)/capture.log | grep -qx 'CAPTURE PASS'

# The first bad input exchanges two positions of one chain in the map, and
# the second keeps scan_en high through the capture edge. Each must fail
# with its own message.
CAPTURE_SWAP_WORDS = $(subst :, ,$(CAPTURE_SWAP))
CAPTURE_BAD_ORDER  = $(CHECKS_DIR)/capture_bad_order/capture/capture.log
CAPTURE_BAD_ENABLE = $(CHECKS_DIR)/capture_bad_enable/capture/capture.log

scan-capture-bad:
	! $(MAKE) -f tools/sim.mk scan-capture CHECKS_DIR=$(CHECKS_DIR)/capture_bad_order \
	    CAPTURE_MAP_ARGS=--swap=$(CAPTURE_SWAP) CAPTURE_PLUSARGS=
	tail -n 1 $(CAPTURE_BAD_ORDER) | grep -qx 'CAPTURE FAIL'
	grep -Eq 'map check: chain $(word 1,$(CAPTURE_SWAP_WORDS)) position ($(word 2,$(CAPTURE_SWAP_WORDS))|$(word 3,$(CAPTURE_SWAP_WORDS))) ' \
	    $(CAPTURE_BAD_ORDER)
	! grep -Eq 'map check: chain [^$(word 1,$(CAPTURE_SWAP_WORDS))] ' $(CAPTURE_BAD_ORDER)
	! $(MAKE) -f tools/sim.mk scan-capture CHECKS_DIR=$(CHECKS_DIR)/capture_bad_enable \
	    CAPTURE_MAP_ARGS= CAPTURE_PLUSARGS=+scan_en_late
	tail -n 1 $(CAPTURE_BAD_ENABLE) | grep -qx 'CAPTURE FAIL'
	grep -q 'came out shifted by one, so scan_en was high at the capture edge' $(CAPTURE_BAD_ENABLE)
	! grep -Eq ' as loaded$$|map check' $(CAPTURE_BAD_ENABLE)
	@echo "scan-capture-bad: both bad inputs were rejected for their own reason"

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
# Register crossing across resets
# ----------------------------------------------------------------------

.PHONY: crossing-bench crossing-bench-bad

CROSSING_DIR     ?= $(CHECKS_DIR)/crossing
CROSSING_PERIODS ?= 800 943 4000
CROSSING_CASES   ?= $(sort $(wildcard tests/cases/crossing/*.patch))

# A run passes on exit 0 with CROSSING PASS as its last line.
crossing-bench:
	@mkdir -p $(CROSSING_DIR)
	@for period in $(CROSSING_PERIODS); do \
	    log=$(CROSSING_DIR)/core_$$period.log; \
	    $(SIM) $(SIM_FLAGS) --top psd_crossing_tb $(SIM_MODELS) -f tb/crossing/psd_crossing_tb.f \
	      +core_period_ps=$$period \
	      > $$log 2>&1; status=$$?; \
	    grep -E '^(crossing:|CROSSING)' $$log; grep -m 5 ERROR $$log; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -qx 'CROSSING PASS'; then \
	      echo "crossing-bench: core_clk $$period ps failed"; exit 1; \
	    fi; \
	done

# Each deliberate bug must fail the bench on a hold that it breaks.
crossing-bench-bad:
	@for case in $(CROSSING_CASES); do \
	    name=$$(basename $$case .patch); dir=$(CROSSING_DIR)/$$name; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	    patch -s -p1 -d $$dir < $$case || exit 1; \
	    sed "s|^rtl/|$$dir/rtl/|" tb/crossing/psd_crossing_tb.f > $$dir/files.f; \
	    if $(SIM) $(SIM_FLAGS) --top psd_crossing_tb $(SIM_MODELS) -f $$dir/files.f \
	         > $$dir/run.log 2>&1 && tail -n 1 $$dir/run.log | grep -qx 'CROSSING PASS'; then \
	      echo "crossing-bench-bad: $$name passed"; exit 1; \
	    fi; \
	    grep -q 'ERROR: .*changed from .* at a.* edge in reset' $$dir/run.log \
	      || { echo "crossing-bench-bad: $$name failed without a broken hold"; tail -n 5 $$dir/run.log; exit 1; }; \
	    echo "crossing-bench-bad: $$name fails: $$(grep -c '^ERROR' $$dir/run.log) holds broken"; \
	done

# ----------------------------------------------------------------------
# Tools the flow needs
# ----------------------------------------------------------------------

tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
