# ----------------------------------------------------------------------
# handoff.mk    Hand-off views of every build
# ----------------------------------------------------------------------

ECO_DIR ?= $(BUILD_DIR)/$(DESIGN)_eco

# Steps in order: copies and abstract, a timing model per corner, each
# mode measured at SS and FF (FF writes its constraints), the read-back of
# both constraint files at SS and FF, and the check of every view.
HANDOFF_STEPS := views model_SS model_TT model_FF func_SS func_FF shift_SS shift_FF \
                 read_func_SS read_func_FF read_shift_SS read_shift_FF check

.PHONY: handoff handoff-frozen handoff-eco handoff-recovery

handoff: handoff-frozen handoff-eco handoff-recovery

# One laypnr session a step, given the results folder and the build
define handoff_views
	mkdir -p $(LOG_DIR) $(1)/handoff
	for step in $(HANDOFF_STEPS); do \
	  RESULTS_DIR=$(1) HANDOFF_BUILD=$(2) HANDOFF_STEP=$$step \
	    $(PNR) $(PNR_FLAGS) flow/handoff.tcl 2>&1 \
	    | tee $(LOG_DIR)/handoff_$(2)_$$step.log || exit 1; \
	done
	grep -h '^handoff: ' $(foreach step,$(HANDOFF_STEPS),$(LOG_DIR)/handoff_$(2)_$(step).log)
endef

HANDOFF_INPUTS = $(addprefix $(1)/,6_final.odb 6_final.v 6_final.gds) \
                 flow/handoff.tcl $(FUNC_SDC) $(SHIFT_SDC)

handoff-frozen: $(call HANDOFF_INPUTS,$(RESULT_DIR))
	$(call handoff_views,$(RESULT_DIR),frozen)

# The views step fails where the ECO build has no eco_changes.txt.
handoff-eco: $(call HANDOFF_INPUTS,$(ECO_DIR)) check-eco
	$(call handoff_views,$(ECO_DIR),eco)

handoff-recovery: $(call HANDOFF_INPUTS,$(RECOVERY_DIR))
	$(call handoff_views,$(RECOVERY_DIR),recovery)
