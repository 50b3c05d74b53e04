# ----------------------------------------------------------------------
# Makefile    Bad kit updates that the check must reject
# ----------------------------------------------------------------------

ROOT      := ../../..
CASES     := tests/cases/kit
KIT       := build/kit
OUT       := build/kit_bad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
CHECK     := python3 scripts/check_kit_update.py --kit $(PLATFORM)

BAD := rules_m6_raised rules_m4_resistance setrc_m3_resistance not_applied \
       list_short bans_missing bans_extra

.PHONY: all bans_exact $(BAD)

all: bans_exact $(BAD)
	@echo "kit: every bad update was rejected"

# Copies the good update into a case folder, to be spoiled in one place
define fresh_copy
	rm -rf $(ROOT)/$(OUT)/$(1)
	mkdir -p $(ROOT)/$(OUT)/$(1)
	cp $(ROOT)/$(KIT)/dont_use.txt $(ROOT)/$(KIT)/dont_use.tcl $(ROOT)/$(KIT)/setRC.tcl \
	   $(ROOT)/$(KIT)/rcx_patterns.rules $(ROOT)/$(OUT)/$(1)/
endef

# ----------------------------------------------------------------------
# Extraction rules and layer RC
# ----------------------------------------------------------------------

# One coupling value of an M6 wire over M5 raised as well
rules_m6_raised:
	$(call fresh_copy,$@)
	awk '/^Metal /{table=$$0} table=="Metal 6 OVER 5" && NF==4 && $$1 ~ /^[0-9.]+$$$$/ && $$2>0 && !done \
	    {$$2=sprintf("%g",$$2*1.12); done=1} {print}' \
	    $(ROOT)/$(KIT)/rcx_patterns.rules > $(ROOT)/$(OUT)/$@/rcx_patterns.rules
	cd $(ROOT) && ! $(CHECK) --only rules --generated $(OUT)/$@ > $(OUT)/$@.log
	grep -q '^FAIL rules line .*M6 OVER' $(ROOT)/$(OUT)/$@.log
	test $$(grep -c '^FAIL' $(ROOT)/$(OUT)/$@.log) -eq 1

# One resistance of an M4 wire over M3 raised with its capacitance
rules_m4_resistance:
	$(call fresh_copy,$@)
	awk '/^Metal /{table=$$0} table=="Metal 4 OVER 3" && NF==4 && $$1 ~ /^[0-9.]+$$$$/ && !done \
	    {$$4=sprintf("%g",$$4*1.12); done=1} {print}' \
	    $(ROOT)/$(KIT)/rcx_patterns.rules > $(ROOT)/$(OUT)/$@/rcx_patterns.rules
	cd $(ROOT) && ! $(CHECK) --only rules --generated $(OUT)/$@ > $(OUT)/$@.log
	grep -q '^FAIL rules line .*resistance changed on M4' $(ROOT)/$(OUT)/$@.log
	test $$(grep -c '^FAIL' $(ROOT)/$(OUT)/$@.log) -eq 1

# M3 resistance raised 5% in the layer RC
setrc_m3_resistance:
	$(call fresh_copy,$@)
	awk '$$1=="set_layer_rc" && $$3=="M3" {$$5=sprintf("%.5E",$$5*1.05)} {print}' \
	    $(ROOT)/$(KIT)/setRC.tcl > $(ROOT)/$(OUT)/$@/setRC.tcl
	cd $(ROOT) && ! $(CHECK) --only setrc --generated $(OUT)/$@ > $(OUT)/$@.log
	grep -q '^FAIL setRC line .*M3 -resistance changed' $(ROOT)/$(OUT)/$@.log
	test $$(grep -c '^FAIL' $(ROOT)/$(OUT)/$@.log) -eq 1

# The kit's own files, as if the update had never been applied
not_applied:
	$(call fresh_copy,$@)
	cp $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules $(ROOT)/$(OUT)/$@/
	cd $(ROOT) && ! $(CHECK) --only rules,setrc --generated $(OUT)/$@ > $(OUT)/$@.log
	grep -q '^FAIL setRC: capacitance of M5 not raised' $(ROOT)/$(OUT)/$@.log
	grep -q '^FAIL rules: no capacitance raised on M2' $(ROOT)/$(OUT)/$@.log

# ----------------------------------------------------------------------
# Ban list
# ----------------------------------------------------------------------

# The generated list less one nine-input SLVT cell
list_short:
	$(call fresh_copy,$@)
	grep -v '^AOI333xp33_ASAP7_75t_SL$$' $(ROOT)/$(KIT)/dont_use.txt > $(ROOT)/$(OUT)/$@/dont_use.txt
	cd $(ROOT) && ! $(CHECK) --only bans --generated $(OUT)/$@ > $(OUT)/$@.log
	grep -q '^FAIL ban list: AOI333xp33_ASAP7_75t_SL is missing' $(ROOT)/$(OUT)/$@.log
	grep -q '^FAIL .*dont_use.tcl: its list differs' $(ROOT)/$(OUT)/$@.log

# The hand-written cells with their exact list must pass, so that the
# two cases below fail on their one fault only.
bans_exact:
	@mkdir -p $(ROOT)/$(OUT)
	cd $(ROOT) && $(CHECK) --only bans --liberty-dir $(CASES)/liberty \
	    --ban-list $(CASES)/bans_exact.txt > $(OUT)/$@.log

# A compound inverting cell, named neither AOI nor OAI, left out
bans_missing:
	@mkdir -p $(ROOT)/$(OUT)
	cd $(ROOT) && ! $(CHECK) --only bans --liberty-dir $(CASES)/liberty \
	    --ban-list $(CASES)/bans_missing.txt > $(OUT)/$@.log
	grep -q '^FAIL ban list: A2O1A1O1Ixp25_ASAP7_75t_R is missing' $(ROOT)/$(OUT)/$@.log
	test $$(grep -c '^FAIL' $(ROOT)/$(OUT)/$@.log) -eq 1

# A five-input NAND, which is no and-or cell, added
bans_extra:
	@mkdir -p $(ROOT)/$(OUT)
	cd $(ROOT) && ! $(CHECK) --only bans --liberty-dir $(CASES)/liberty \
	    --ban-list $(CASES)/bans_extra.txt > $(OUT)/$@.log
	grep -q '^FAIL ban list: NAND5xp2_ASAP7_75t_SRAM meets neither rule' $(ROOT)/$(OUT)/$@.log
	test $$(grep -c '^FAIL' $(ROOT)/$(OUT)/$@.log) -eq 1
