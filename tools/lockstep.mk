# ----------------------------------------------------------------------
# lockstep.mk    Poppy rules for the frozen and low-power lockstep
# ----------------------------------------------------------------------

SIM              ?= poppy sim
SIM_MODELS       ?= $(wildcard sim/*.sv)
LOCKSTEP_DIR     ?= build/checks/lockstep
LOCKSTEP_BAD_DIR ?= build/checks/lockstep_bad
LOCKSTEP_CASE    ?= tests/cases/lockstep/enable_low.patch
LOCKSTEP_CHECKER := tb/lockstep/psd_lockstep_port.sv
LOCKSTEP_BENCH   := psd_tb

# Four runs of one thread each side by side
LOCKSTEP_FLAGS   ?= -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1
LOCKSTEP_JOBS    ?= 4
LOCKSTEP_TIMEOUT ?= 600

.PHONY: lowpower-lockstep lowpower-lockstep-bad

# Renamed copies of both designs under one top, then every bench run
LOCKSTEP_PREPARE = python3 scripts/lockstep.py prepare --frozen design.json --patched $(1) \
    --models $(SIM_MODELS) --checker $(LOCKSTEP_CHECKER) --out $(2)
LOCKSTEP_RUNS    = python3 scripts/lockstep.py run $(1) --jobs $(LOCKSTEP_JOBS) --timeout $(LOCKSTEP_TIMEOUT) \
    --simulator "$(SIM) $(LOCKSTEP_FLAGS) --top $(LOCKSTEP_BENCH) -f $(1)/files.f"

# ----------------------------------------------------------------------
# Frozen against patched RTL
# ----------------------------------------------------------------------

lowpower-lockstep: $(LOWPOWER_SRC)/design.json
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)
	$(call LOCKSTEP_PREPARE,$<,$(LOCKSTEP_DIR))
	$(call LOCKSTEP_RUNS,$(LOCKSTEP_DIR))

# ----------------------------------------------------------------------
# Patched RTL with one gate opening dropped
# ----------------------------------------------------------------------

# The case must build alone and under the bench, and then fail in
# lockstep with a port mismatch. A run that fails for any other reason
# fails this target.
lowpower-lockstep-bad: $(LOWPOWER_SRC)/design.json
	rm -rf $(LOCKSTEP_BAD_DIR)
	mkdir -p $(LOCKSTEP_BAD_DIR)/src
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/model $(LOWPOWER_SRC)/tb $(LOCKSTEP_BAD_DIR)/src/
	patch -s -p1 -d $(LOCKSTEP_BAD_DIR)/src < $(LOCKSTEP_CASE)
	python3 scripts/patched_design.py design.json $(LOCKSTEP_BAD_DIR)/src > $(LOCKSTEP_BAD_DIR)/src/design.json
	$(call LOCKSTEP_PREPARE,$(LOCKSTEP_BAD_DIR)/src/design.json,$(LOCKSTEP_BAD_DIR))
	$(SIM) $(LOCKSTEP_FLAGS) --lint-only --top $(LOCKSTEP_BENCH) -f $(LOCKSTEP_BAD_DIR)/patched.f \
	    > $(LOCKSTEP_BAD_DIR)/alone.log 2>&1 || { tail -n 20 $(LOCKSTEP_BAD_DIR)/alone.log; exit 1; }
	! $(call LOCKSTEP_RUNS,$(LOCKSTEP_BAD_DIR))
	grep -q ' MISMATCH (' $(LOCKSTEP_BAD_DIR)/summary.txt
	! grep ' FAIL (' $(LOCKSTEP_BAD_DIR)/summary.txt
	grep -q 'lockstep mismatch:' $(LOCKSTEP_BAD_DIR)/*.log
	@echo "lockstep-bad: a port mismatch failed" $$(grep ' MISMATCH (' $(LOCKSTEP_BAD_DIR)/summary.txt | cut -d' ' -f1)
