# ----------------------------------------------------------------------
# gate_reading.mk    eqcheck of the low-power gates read as enables
# ----------------------------------------------------------------------

GATES_DIR         ?= $(BUILD_DIR)/eq_gates
GATES_BAD_DIR     ?= $(BUILD_DIR)/$(DESIGN)_lowpower_gates_bad
GATES_CASE        ?= tests/cases/lowpower/word_release_term.patch
GATES_MACRO_CASE  ?= tests/cases/lowpower/list_enable_wider.patch

.PHONY: equivalence-lowpower-gates equivalence-lowpower-gates-bad

# Netlist with every gate that the frozen design lacks read as an enable,
# then its job in the real work folder with the reference one level down.
# Arguments: netlist, RTL file list, name.
define gate_reading
	mkdir -p $(GATES_DIR)/ref $(GATES_DIR)/$(3)
	cp $(EQ_REF) $(EQ_REF).boxes $(GATES_DIR)/ref/
	yosys -q -y scripts/enable_reading.py -- --netlist $(1) --rtl $(2) --reference $(EQ_REF) \
	    --liberty $(EQ_LIBS) --remove-port scan_out \
	    --out $(GATES_DIR)/$(3)/$(DESIGN).v --record $(GATES_DIR)/$(3)/reading.txt
	tclsh tools/eqcheck_gates.tcl $(3) $$(realpath $(GATES_DIR)) $(EQ_LIBS)
endef

# A patched copy of the low-power sources, synthesized as the low-power
# build is. Arguments: case patch, folder.
define gate_case
	rm -rf $(2)
	mkdir -p $(2)/src $(2)/synth
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/model $(LOWPOWER_SRC)/tb $(2)/src/
	patch -s -p1 -d $(2)/src < $(1)
	python3 scripts/patched_design.py design.json $(2)/src > $(2)/src/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2)/src/design.json > $(2)/files.f
	gatesyn tools/synth.tcl $(2)/files.f $(2) $(2)/synth $(FUNC_SDC) $(FAST_BANNED) > $(2)/synth/synth.log 2>&1 \
	    || { tail -n 40 $(2)/synth/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------
# Low-power netlist against the frozen RTL
# ----------------------------------------------------------------------

# Only exit 0 passes. Exit 2 is no answer and fails like a difference.
equivalence-lowpower-gates: $(LOWPOWER_DIR)/1_synth.v $(LOWPOWER_RTL_LIST) $(EQ_REF)
	$(call gate_reading,$(LOWPOWER_DIR)/1_synth.v,$(LOWPOWER_RTL_LIST),lowpower_gates)
	work=$$(realpath $(GATES_DIR)) && cd $$work && { eqcheck --config eq_lowpower_gates.yaml > eq_lowpower_gates.out 2>&1; status=$$?; } ; \
	  grep 'Verdict:' $$work/eq_lowpower_gates.out ; \
	  case $$status in \
	    0) echo "gate reading: equivalent (exit 0)" ;; \
	    2) echo "gate reading: FAIL, no answer (exit 2)"; exit 1 ;; \
	    *) echo "gate reading: FAIL, exit $$status"; tail -n 20 $$work/eq_lowpower_gates.out; exit 1 ;; \
	  esac

# ----------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------

# The occupancy word gates without their release term must be found
# unequal (exit 1). A pass, no answer or any other end fails this target.
# The list macro whose gate enable is not its chip enable must be refused
# by the reading itself.
equivalence-lowpower-gates-bad: $(LOWPOWER_SRC)/design.json $(EQ_REF) $(FAST_BANNED)
	$(call gate_case,$(GATES_CASE),$(GATES_BAD_DIR))
	$(call gate_reading,$(GATES_BAD_DIR)/1_synth.v,$(GATES_BAD_DIR)/files.f,lowpower_gates_bad)
	work=$$(realpath $(GATES_DIR)) && cd $$work && { eqcheck --config eq_lowpower_gates_bad.yaml > eq_lowpower_gates_bad.out 2>&1; status=$$?; } ; \
	  grep 'Verdict:' $$work/eq_lowpower_gates_bad.out ; \
	  case $$status in \
	    1) python3 -c 'import json, sys; print("gate reading bad:", json.load(open(sys.argv[1]))["why"])' \
	         $$work/eq_lowpower_gates_bad.json; grep -m 3 'diagnosis:' $$work/eq_lowpower_gates_bad.log ;; \
	    0) echo "gate reading bad: FAIL, the proof passed on $(GATES_CASE)"; exit 1 ;; \
	    *) echo "gate reading bad: FAIL, exit $$status on $(GATES_CASE), not a difference"; exit 1 ;; \
	  esac
	$(call gate_case,$(GATES_MACRO_CASE),$(GATES_BAD_DIR)_macro)
	! yosys -q -y scripts/enable_reading.py -- --netlist $(GATES_BAD_DIR)_macro/1_synth.v \
	    --rtl $(GATES_BAD_DIR)_macro/files.f --reference $(EQ_REF) --liberty $(EQ_LIBS) --remove-port scan_out \
	    --out $(GATES_BAD_DIR)_macro/reading.v --record $(GATES_BAD_DIR)_macro/reading.txt \
	    > $(GATES_BAD_DIR)_macro/reading.log 2>&1
	grep 'enable_reading: FAIL u_index.u_list1_gate.u_cell: enable is not the chip enable of u_index.u_list1.u_macro' \
	    $(GATES_BAD_DIR)_macro/reading.log
	@echo "gate reading bad: the proof failed on $(GATES_CASE) and the reading refused $(GATES_MACRO_CASE)"
