# ----------------------------------------------------------------------
# synth.mk    Synthesis and equivalence check rules
# ----------------------------------------------------------------------

DESIGN      ?= psd_top
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= build
RESULT_DIR  ?= $(BUILD_DIR)/$(DESIGN)
SYNTH_DIR   ?= $(BUILD_DIR)/synth

# The RTL file list is design.json's, written out for the synthesis tool
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_LIST    := $(SYNTH_DIR)/files.f

STAMP_INPUTS_rtl_list := design.json

$(RTL_LIST): $(STAMP_DIR)/rtl_list.sha
	mkdir -p $(dir $@)
	printf '%s\n' $(RTL_FILES) > $@
FUNC_SDC    := constraints/$(DESIGN).func.sdc

export FLOW_HOME

.PHONY: synth eqcheck eqcheck-synth equivalence

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth: $(RESULT_DIR)/1_synth.v $(RESULT_DIR)/1_synth.sdc

STAMP_INPUTS_synth := tools/synth.tcl $(RTL_FILES) $(FUNC_SDC)

$(RESULT_DIR)/1_synth.v: $(RTL_LIST) $(STAMP_DIR)/synth.sha
	mkdir -p $(RESULT_DIR) $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(RTL_LIST) $(RESULT_DIR) $(SYNTH_DIR) \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/synth_counts.txt

STAMP_INPUTS_synth_sdc := $(FUNC_SDC)

$(RESULT_DIR)/1_synth.sdc: $(STAMP_DIR)/synth_sdc.sha
	mkdir -p $(RESULT_DIR)
	cp $(FUNC_SDC) $@

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# Slow-corner views of every cell that synthesis or layout repair may
# place, and the two macros, which are compared at their pins.
LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS     := $(foreach vt,LVT SLVT, \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
               $(LIB_DIR)/fakeram7_64x256.lib \
               $(LIB_DIR)/fakeram7_256x32.lib

# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
EQ_DIR       = $(realpath $(SYNTH_DIR))
EQ_REF      := $(SYNTH_DIR)/ref/$(DESIGN).ref.v

STAMP_INPUTS_reference := $(RTL_FILES)

$(EQ_REF): $(RTL_LIST) $(STAMP_DIR)/reference.sha
	mkdir -p $(dir $@)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) \
	    --remove-port scan_out --findings $(SYNTH_DIR)/ref/findings.txt \
	    -o $@ -f $(RTL_LIST)

eqcheck-synth: $(RESULT_DIR)/1_synth.v $(EQ_REF)
	tclsh tools/eqcheck.tcl synth $(RESULT_DIR)/1_synth.v $(EQ_DIR) $(EQ_LIBS)
	cd $(EQ_DIR) && eqcheck --config eq_synth.yaml

eqcheck: $(RESULT_DIR)/3_place.v $(EQ_REF)
	tclsh tools/eqcheck.tcl place $(RESULT_DIR)/3_place.v $(EQ_DIR) $(EQ_LIBS)
	cd $(EQ_DIR) && eqcheck --config eq_place.yaml

# Tool-neutral name used by the top-level Makefile
equivalence: eqcheck

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# The same RTL and script, with the speed grade's own functional
# constraints (core clock at 800 ps) and the kit update's ban.
FAST_DIR       ?= $(BUILD_DIR)/$(DESIGN)_fast
FAST_SDC       := constraints/$(DESIGN)_fast.func.sdc
# The speed grade's file reads the functional file of the other builds.
FAST_SDCS      := $(FAST_SDC) $(FUNC_SDC)
FAST_SYNTH_DIR := $(BUILD_DIR)/synth_fast
FAST_BANNED    := $(BUILD_DIR)/kit/dont_use.txt

.PHONY: synth-fast

synth-fast: $(FAST_DIR)/1_synth.v

STAMP_INPUTS_fast_synth := tools/synth.tcl $(RTL_FILES) $(FAST_SDCS) $(FAST_BANNED)

$(STAMP_DIR)/fast_synth.sha: $(FAST_BANNED)

$(FAST_DIR)/1_synth.v: $(RTL_LIST) $(STAMP_DIR)/fast_synth.sha
	mkdir -p $(FAST_DIR) $(FAST_SYNTH_DIR)
	rm -rf $(FAST_SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(RTL_LIST) $(FAST_DIR) $(FAST_SYNTH_DIR) $(FAST_SDC) $(FAST_BANNED) \
	    > $(FAST_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(FAST_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(FAST_SYNTH_DIR)/synth_counts.txt

# ----------------------------------------------------------------------
# Tile-number ECO
# ----------------------------------------------------------------------

# The patched RTL synthesized as the speed grade is, for sign-off's
# equivalence check, and a second time with only the spare cells' masters
# allowed, which gives the new logic as a netlist of spare functions.
TILE_DIR         ?= $(BUILD_DIR)/$(DESIGN)_tile_number
TILE_SRC         ?= $(TILE_DIR)/src
TILE_SYNTH_DIR   := $(BUILD_DIR)/synth_tile
TILE_SPARE_DIR   := $(BUILD_DIR)/synth_tile_spares
TILE_RTL_LIST    := $(TILE_SYNTH_DIR)/files.f
TILE_SPARE_BAN   := $(TILE_SPARE_DIR)/banned.txt
TILE_SPARE_CELLS := flow/spare_cells.txt
TILE_MAP_SDC     := constraints/$(DESIGN)_tile_number.map.sdc

.PHONY: synth-tile synth-tile-spares

synth-tile:        $(TILE_DIR)/1_synth.v
synth-tile-spares: $(TILE_SPARE_DIR)/1_synth.v

$(TILE_RTL_LIST): $(TILE_SRC)/design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

STAMP_INPUTS_tile_synth := tools/synth.tcl $(FAST_SDCS) $(FAST_BANNED)

$(STAMP_DIR)/tile_synth.sha: $(FAST_BANNED)

$(TILE_DIR)/1_synth.v: $(TILE_RTL_LIST) $(STAMP_DIR)/tile_synth.sha $(STAMP_DIR)/tile_src.sha
	mkdir -p $(TILE_DIR) $(TILE_SYNTH_DIR)
	rm -rf $(TILE_SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(TILE_RTL_LIST) $(TILE_DIR) $(TILE_SYNTH_DIR) $(FAST_SDC) $(FAST_BANNED) \
	    > $(TILE_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(TILE_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(TILE_SYNTH_DIR)/synth_counts.txt

# Every LVT cell of the kit but the spare masters is barred.
$(TILE_SPARE_BAN): $(TILE_SPARE_CELLS) $(STAMP_DIR)/tile_spare_ban.sha
	mkdir -p $(@D)
	python3 scripts/spare_ban.py $(TILE_SPARE_CELLS) $(LIB_DIR) > $@

STAMP_INPUTS_tile_spare_ban  := scripts/spare_ban.py $(TILE_SPARE_CELLS)
STAMP_INPUTS_tile_spare_synth := tools/synth.tcl $(TILE_MAP_SDC) $(FAST_SDCS)

# The mapping reads the speed grade's constraints with m_idx_tready later,
# as the spare build delivers it to the index cluster.
$(TILE_SPARE_DIR)/1_synth.v: $(TILE_RTL_LIST) $(TILE_SPARE_BAN) $(STAMP_DIR)/tile_spare_synth.sha \
                             $(STAMP_DIR)/tile_src.sha
	mkdir -p $(TILE_SPARE_DIR)
	rm -rf $(TILE_SPARE_DIR)/stages
	gatesyn tools/synth.tcl $(TILE_RTL_LIST) $(TILE_SPARE_DIR) $(TILE_SPARE_DIR) $(TILE_MAP_SDC) $(TILE_SPARE_BAN) \
	    > $(TILE_SPARE_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(TILE_SPARE_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(TILE_SPARE_DIR)/synth_counts.txt

# ----------------------------------------------------------------------
# Low-power build
# ----------------------------------------------------------------------

# The patched RTL at the regrid build's constraints, with the kit
# update's ban.
LOWPOWER_DIR       ?= $(BUILD_DIR)/$(DESIGN)_lowpower
LOWPOWER_SRC       ?= $(LOWPOWER_DIR)/src
LOWPOWER_SYNTH_DIR := $(BUILD_DIR)/synth_lowpower
LOWPOWER_RTL_LIST  := $(LOWPOWER_SYNTH_DIR)/files.f

.PHONY: synth-lowpower

synth-lowpower: $(LOWPOWER_DIR)/1_synth.v

$(LOWPOWER_RTL_LIST): $(LOWPOWER_SRC)/design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

STAMP_INPUTS_lowpower_synth := tools/synth.tcl $(FUNC_SDC) $(FAST_BANNED)

$(STAMP_DIR)/lowpower_synth.sha: $(FAST_BANNED)

$(LOWPOWER_DIR)/1_synth.v: $(LOWPOWER_RTL_LIST) $(STAMP_DIR)/lowpower_synth.sha $(STAMP_DIR)/lowpower_src.sha
	mkdir -p $(LOWPOWER_DIR) $(LOWPOWER_SYNTH_DIR)
	rm -rf $(LOWPOWER_SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(LOWPOWER_RTL_LIST) $(LOWPOWER_DIR) $(LOWPOWER_SYNTH_DIR) $(FUNC_SDC) $(FAST_BANNED) \
	    > $(LOWPOWER_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(LOWPOWER_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(LOWPOWER_SYNTH_DIR)/synth_counts.txt

# The low-power netlist against the frozen RTL: the new gates must change
# no register's next value and no output. Sign-off proves the netlist
# equal to the patched RTL, so together the two proofs tie the patched RTL
# to the frozen one.
.PHONY: eqcheck-lowpower-frozen equivalence-lowpower-frozen

eqcheck-lowpower-frozen: $(LOWPOWER_DIR)/1_synth.v $(EQ_REF)
	tclsh tools/eqcheck.tcl lowpower $(LOWPOWER_DIR)/1_synth.v $(EQ_DIR) $(EQ_LIBS)
	cd $(EQ_DIR) && eqcheck --config eq_lowpower.yaml

# Tool-neutral name used by the project's documents
equivalence-lowpower-frozen: eqcheck-lowpower-frozen
