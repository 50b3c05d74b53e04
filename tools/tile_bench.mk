# ----------------------------------------------------------------------
# tile_bench.mk    Poppy rules for the tile-number bench
# ----------------------------------------------------------------------

TILE_BENCH_DIR    ?= build/tile_bench
TILE_BENCH_RUNS   ?= tiles reset_core reset_apb backpressure
TILE_MUTANT_CASES ?= $(sort $(wildcard tests/cases/tile_number/*.patch))

# Registers start at 0 in the mutant runs, so that a lost reset shows
# only through a reset in mid-traffic and not through unknown data.
TILE_MUTANT_FLAGS ?= $(SIM_FLAGS) --x-initial 0

.PHONY: tile-bench tile-mutants

# ----------------------------------------------------------------------
# Patched bench on the patched RTL
# ----------------------------------------------------------------------

# Bench files as the patched design description lists them, behind the
# cell and macro models
$(TILE_BENCH_DIR)/files.f: tile-number-src
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(design["files"] + design["bench"]["files"]))' \
	    build/psd_top_tile_number/src/design.json > $@

# A run passes when its last line is BENCH PASS.
define TILE_RUNS
failed=""; \
for run in $(TILE_BENCH_RUNS); do \
    $(SIM) $(1) --top psd_tb $(SIM_MODELS) -f $(2) +test=$$run > $(3)/$$run.log 2>&1; \
    if ! tail -n 1 $(3)/$$run.log | grep -qx 'BENCH PASS' || grep -q 'BENCH FAIL' $(3)/$$run.log; then \
        failed="$$failed $$run"; \
    fi; \
done
endef

tile-bench: $(TILE_BENCH_DIR)/files.f
	@mkdir -p $(TILE_BENCH_DIR)/runs
	@$(call TILE_RUNS,$(SIM_FLAGS),$<,$(TILE_BENCH_DIR)/runs); \
	for run in $(TILE_BENCH_RUNS); do \
	    grep -E '^(psd_tb: test|BENCH|tile numbers|reset_core:|backpressure:)' $(TILE_BENCH_DIR)/runs/$$run.log; \
	done; \
	for run in $$failed; do \
	    echo "tile-bench: $$run failed"; grep ERROR $(TILE_BENCH_DIR)/runs/$$run.log | head -5; \
	done; \
	test -z "$$failed"

# ----------------------------------------------------------------------
# Hand-written mutants of the tile number
# ----------------------------------------------------------------------

# Each case is applied to its own copy of the patched sources and must
# fail at least one run. The unchanged copy must pass first.
tile-mutants: $(TILE_BENCH_DIR)/files.f
	@rm -rf $(TILE_BENCH_DIR)/mutants
	@mkdir -p $(TILE_BENCH_DIR)/mutants/none
	@$(call TILE_RUNS,$(TILE_MUTANT_FLAGS),$<,$(TILE_BENCH_DIR)/mutants/none); \
	if [ -n "$$failed" ]; then echo "tile-mutants: unchanged sources fail:$$failed"; exit 1; fi; \
	echo "none: every run passes"
	@survivors=0; \
	for case in $(TILE_MUTANT_CASES); do \
	    name=$$(basename $$case .patch); \
	    work=$(TILE_BENCH_DIR)/mutants/$$name; \
	    mkdir -p $$work; \
	    cp -r build/psd_top_tile_number/src $$work/src; \
	    if ! patch -s -p1 -d $$work/src < $$case; then \
	        echo "$$name: does not apply"; survivors=$$((survivors + 1)); continue; \
	    fi; \
	    sed "s#^build/psd_top_tile_number/src/#$$work/src/#" $< > $$work/files.f; \
	    $(call TILE_RUNS,$(TILE_MUTANT_FLAGS),$$work/files.f,$$work); \
	    if [ -n "$$failed" ]; then \
	        echo "$$name: caught by$$failed"; \
	    else \
	        echo "$$name: SURVIVED"; survivors=$$((survivors + 1)); \
	    fi; \
	done; \
	echo "tile-mutants: $$survivors of $(words $(TILE_MUTANT_CASES)) survived"; \
	test $$survivors -eq 0 -a $(words $(TILE_MUTANT_CASES)) -gt 0
