# ----------------------------------------------------------------------
# handoff.mk    Hand-off views of every build
# ----------------------------------------------------------------------

ECO_DIR ?= $(BUILD_DIR)/$(DESIGN)_eco

# Steps in order: copies and abstract, a timing model per mode and corner,
# the clock pin loads of each corner's models, each mode measured at each
# corner with its stand-alone constraints written, the read-back of every
# constraint file, and the check of every view.
HANDOFF_CORNERS := SS TT FF
HANDOFF_STEPS := views \
                 $(foreach corner,$(HANDOFF_CORNERS),model_func_$(corner) model_shift_$(corner) \
                   model_capture_$(corner) drive_$(corner)) \
                 $(foreach mode,func shift capture,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner))) \
                 $(foreach mode,func shift capture,$(foreach corner,$(HANDOFF_CORNERS),read_$(mode)_$(corner))) \
                 check

.PHONY: handoff handoff-frozen handoff-eco handoff-recovery handoff-regrid handoff-fast handoff-spare \
        handoff-tile-number handoff-lowpower handoff-compact

handoff: handoff-frozen handoff-eco handoff-recovery handoff-regrid handoff-fast handoff-spare \
         handoff-tile-number handoff-lowpower handoff-compact

# One laypnr session a step, given the results folder and the build
define handoff_views
	mkdir -p $(LOG_DIR) $(1)/handoff
	for step in $(HANDOFF_STEPS); do \
	  RESULTS_DIR=$(1) HANDOFF_BUILD=$(2) HANDOFF_STEP=$$step \
	  HANDOFF_SPEF=$(call HANDOFF_PARASITICS,$(2)) \
	    $(PNR) $(PNR_FLAGS) flow/handoff.tcl 2>&1 \
	    | tee $(LOG_DIR)/handoff_$(2)_$$step.log || exit 1; \
	done
	grep -h '^handoff: ' $(foreach step,$(HANDOFF_STEPS),$(LOG_DIR)/handoff_$(2)_$(step).log)
endef

# A third argument stands for the project's functional constraints.
HANDOFF_INPUTS = $(addprefix $(1)/,6_final.odb 6_final.v 6_final.gds) $(call HANDOFF_PARASITICS,$(2)) \
                 flow/handoff.tcl $(or $(3),$(FUNC_SDC)) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)

handoff-frozen: $(call HANDOFF_INPUTS,$(RESULT_DIR),frozen)
	$(call handoff_views,$(RESULT_DIR),frozen)

# The views step fails where the ECO build has no eco_changes.txt.
handoff-eco: $(call HANDOFF_INPUTS,$(ECO_DIR),eco) check-eco
	$(call handoff_views,$(ECO_DIR),eco)

handoff-recovery: $(call HANDOFF_INPUTS,$(RECOVERY_DIR),recovery)
	$(call handoff_views,$(RECOVERY_DIR),recovery)

handoff-regrid: $(call HANDOFF_INPUTS,$(REGRID_DIR),regrid)
	$(call handoff_views,$(REGRID_DIR),regrid)

handoff-fast: $(call HANDOFF_INPUTS,$(FAST_DIR),fast,$(FAST_SDC))
	$(call handoff_views,$(FAST_DIR),fast)

handoff-spare: $(call HANDOFF_INPUTS,$(SPARE_DIR),spare,$(FAST_SDC))
	$(call handoff_views,$(SPARE_DIR),spare)

# The views step fails where the tile-number build has no eco_changes.txt.
handoff-tile-number: $(call HANDOFF_INPUTS,$(TILE_DIR),tile_number,$(FAST_SDC))
	$(call handoff_views,$(TILE_DIR),tile_number)

handoff-lowpower: $(call HANDOFF_INPUTS,$(LOWPOWER_DIR),lowpower)
	$(call handoff_views,$(LOWPOWER_DIR),lowpower)

handoff-compact: $(call HANDOFF_INPUTS,$(COMPACT_DIR),compact)
	$(call handoff_views,$(COMPACT_DIR),compact)

# The check step must refuse the tile-number build's models checked as
# the spare build's, and the spare build's checked as the tile-number
# build's, which are given its eco_changes.txt.
.PHONY: handoff-check-bad

CONSTANT_DIR = $(SPARE_DIR)/trial/constant

handoff-check-bad:
	mkdir -p $(LOG_DIR) $(CONSTANT_DIR)/handoff $(CONSTANT_DIR)/handoff_work
	! RESULTS_DIR=$(TILE_DIR) HANDOFF_BUILD=spare HANDOFF_STEP=check \
	  $(PNR) $(PNR_FLAGS) flow/handoff.tcl > $(LOG_DIR)/handoff_bad_clocked.log 2>&1
	grep 'psd_top_func_SS.lib gives m_idx_tdata\[24\] no constant or an arc' $(LOG_DIR)/handoff_bad_clocked.log
	ln -sf $(abspath $(SPARE_DIR))/handoff/* $(CONSTANT_DIR)/handoff/
	ln -sf $(abspath $(SPARE_DIR))/handoff_work/* $(CONSTANT_DIR)/handoff_work/
	ln -sf $(abspath $(TILE_DIR))/handoff/eco_changes.txt $(CONSTANT_DIR)/handoff/
	! RESULTS_DIR=$(CONSTANT_DIR) HANDOFF_BUILD=tile_number HANDOFF_STEP=check \
	  $(PNR) $(PNR_FLAGS) flow/handoff.tcl > $(LOG_DIR)/handoff_bad_constant.log 2>&1
	grep 'psd_top_func_SS.lib gives m_idx_tdata\[24\] no clock to output arc' $(LOG_DIR)/handoff_bad_constant.log

# ----------------------------------------------------------------------
# Trial of the views in a top
# ----------------------------------------------------------------------

.PHONY: handoff-trial handoff-trial-timing handoff-trial-bad handoff-trial-lowpower handoff-trial-compact

TRIAL_CASES := tests/cases/timing

# Every build's models against its flat netlist, one session a view, mode
# and corner (the capture mode with scan_en timed), then the comparison of
# each pair. Every pair is compared
# before the step fails, so that the table holds all of them. A third
# argument names the top's own constraints, read as NAME.MODE.sdc in
# place of psd_wrap.MODE.sdc, and a fourth the rules of untimed pins in
# place of untimed.txt.
define trial_timing
	mkdir -p $(1)/trial $(LOG_DIR)
	python3 $(TRIAL_CASES)/make_wrapper.py --output $(1)/trial/psd_wrap.v.check \
	  --spef $(1)/trial/psd_wrap.spef
	cmp $(1)/trial/psd_wrap.v.check $(TRIAL_CASES)/psd_wrap.v
	rm -f $(1)/trial/timing.csv
	status=0; \
	for mode in func shift capture; do for corner in $(HANDOFF_CORNERS); do \
	  for view in flat model; do \
	    WRAP_VIEW=$$view WRAP_CORNER=$$corner WRAP_MODE=$$mode WRAP_VIEWS=$(1)/handoff \
	    WRAP_SPEF=$(1)/trial/psd_wrap.spef WRAP_OUT=$(1)/trial/$${mode}_$${corner}_$$view.csv \
	    $(if $(3),WRAP_SDC=$(TRIAL_CASES)/$(3).$$mode.sdc) \
	      $(PNR) $(PNR_FLAGS) $(TRIAL_CASES)/time_wrap.tcl \
	      > $(LOG_DIR)/trial_$(2)_$${mode}_$${corner}_$$view.log 2>&1 || exit 1; \
	    grep '^time_wrap: ' $(LOG_DIR)/trial_$(2)_$${mode}_$${corner}_$$view.log; \
	  done; \
	  python3 scripts/compare_timing.py --mode $$mode --label "$(2) $$mode $$corner" \
	    --flat $(1)/trial/$${mode}_$${corner}_flat.csv --model $(1)/trial/$${mode}_$${corner}_model.csv \
	    --rules $(or $(4),$(TRIAL_CASES)/untimed.txt) --table $(1)/trial/timing.csv || status=1; \
	done; done; exit $$status
endef

handoff-trial-timing:
	$(call trial_timing,$(RESULT_DIR),frozen)
	$(call trial_timing,$(ECO_DIR),eco)
	$(call trial_timing,$(RECOVERY_DIR),recovery)
	$(call trial_timing,$(REGRID_DIR),regrid)
	$(call trial_timing,$(FAST_DIR),fast,psd_wrap_fast)
	$(call trial_timing,$(SPARE_DIR),spare,psd_wrap_fast)
	$(call trial_timing,$(TILE_DIR),tile_number,psd_wrap_fast,$(TRIAL_CASES)/untimed_tile_number.txt)
	$(call trial_timing,$(LOWPOWER_DIR),lowpower)
	$(call trial_timing,$(COMPACT_DIR),compact)

handoff-trial: handoff-trial-timing handoff-trial-layout check-abstract

# The low-power and compact builds alone, timing and layout, each for a
# run of its own
handoff-trial-lowpower:
	$(call trial_timing,$(LOWPOWER_DIR),lowpower)
	$(call trial_layout,$(LOWPOWER_DIR),lowpower,regular)

handoff-trial-compact:
	$(call trial_timing,$(COMPACT_DIR),compact)
	$(call trial_layout,$(COMPACT_DIR),compact,regular)

# The comparison must refuse the recovery build's FF model with one hold
# arc moved by 10 ps, a top that derates the model a second time, and a
# model session that lost one pin.
SPOILED_DIR = $(RECOVERY_DIR)/trial/spoiled

handoff-trial-bad: handoff-trial-timing
	mkdir -p $(SPOILED_DIR)
	python3 $(TRIAL_CASES)/spoil_model.py $(RECOVERY_DIR)/handoff/$(DESIGN)_func_FF.lib \
	  $(SPOILED_DIR)/$(DESIGN)_func_FF.lib --pin 's_pil_tdata[4]' --check hold --delay 10
	WRAP_VIEW=model WRAP_CORNER=FF WRAP_MODE=func WRAP_VIEWS=$(SPOILED_DIR) \
	WRAP_SPEF=$(RECOVERY_DIR)/trial/psd_wrap.spef WRAP_OUT=$(SPOILED_DIR)/func_FF_model.csv \
	  $(PNR) $(PNR_FLAGS) $(TRIAL_CASES)/time_wrap.tcl > $(LOG_DIR)/trial_spoiled.log 2>&1
	! python3 scripts/compare_timing.py --mode func --label "spoiled arc" \
	  --flat $(RECOVERY_DIR)/trial/func_FF_flat.csv --model $(SPOILED_DIR)/func_FF_model.csv \
	  --rules $(TRIAL_CASES)/untimed.txt > $(SPOILED_DIR)/arc.log
	grep 'FAIL s_pil_tdata\[4\] hold: .* optimistic by' $(SPOILED_DIR)/arc.log
	WRAP_VIEW=model WRAP_CORNER=FF WRAP_MODE=func WRAP_VIEWS=$(RECOVERY_DIR)/handoff \
	WRAP_EXTRA_SDC=$(TRIAL_CASES)/broken_contract.sdc \
	WRAP_SPEF=$(RECOVERY_DIR)/trial/psd_wrap.spef WRAP_OUT=$(SPOILED_DIR)/contract_FF_model.csv \
	  $(PNR) $(PNR_FLAGS) $(TRIAL_CASES)/time_wrap.tcl > $(LOG_DIR)/trial_contract.log 2>&1
	! python3 scripts/compare_timing.py --mode func --label "derated twice" \
	  --flat $(RECOVERY_DIR)/trial/func_FF_flat.csv --model $(SPOILED_DIR)/contract_FF_model.csv \
	  --rules $(TRIAL_CASES)/untimed.txt > $(SPOILED_DIR)/contract.log
	grep -m 2 'FAIL .* pessimistic by' $(SPOILED_DIR)/contract.log
	grep -v '^s_pil_tdata\[9\],' $(RECOVERY_DIR)/trial/func_FF_model.csv > $(SPOILED_DIR)/missing.csv
	! python3 scripts/compare_timing.py --mode func --label "missing pin" \
	  --flat $(RECOVERY_DIR)/trial/func_FF_flat.csv --model $(SPOILED_DIR)/missing.csv \
	  --rules $(TRIAL_CASES)/untimed.txt 2> $(SPOILED_DIR)/missing.log
	grep 'different pins, first s_pil_tdata\[9\]' $(SPOILED_DIR)/missing.log

# ----------------------------------------------------------------------
# Trial of the abstract in a top
# ----------------------------------------------------------------------

.PHONY: handoff-trial-layout handoff-trial-layout-bad

LAYOUT_CASES := tests/cases/trial

# One session a build, which builds a top round the build's abstract,
# routes it and fails on any bar of its report. The third argument is the
# top's supply: shape by shape over the block's pins, or one regular
# pattern measured from them.
define trial_layout
	mkdir -p $(1)/trial/layout $(LOG_DIR)
	TRIAL_SUPPLY=$(or $(3),shapes) TRIAL_LEF=$(1)/handoff/$(DESIGN).lef TRIAL_OUT=$(1)/trial/layout \
	  $(PNR) $(PNR_FLAGS) $(LAYOUT_CASES)/trial.tcl > $(LOG_DIR)/trial_layout_$(2).log 2>&1
	grep -h '^trial: ' $(1)/trial/layout/trial.rpt
endef

handoff-trial-layout:
	$(call trial_layout,$(RESULT_DIR),frozen)
	$(call trial_layout,$(ECO_DIR),eco)
	$(call trial_layout,$(RECOVERY_DIR),recovery)
	$(call trial_layout,$(REGRID_DIR),regrid,regular)
	$(call trial_layout,$(FAST_DIR),fast,regular)
	$(call trial_layout,$(SPARE_DIR),spare,regular)
	$(call trial_layout,$(TILE_DIR),tile_number,regular)
	$(call trial_layout,$(LOWPOWER_DIR),lowpower,regular)
	$(call trial_layout,$(COMPACT_DIR),compact,regular)

# Each fault of the trial script must fail the session on its own bars,
# given after the colon. A block placed off the tracks' lattice must fail
# the router too.
LAYOUT_FAULTS := pin:ports strap:VDD short:violations crowd:overflow \
                 stub:routed,reached over:over_block open:over_block

# The faults are tried on the recovery build's top, supplied shape by
# shape, and on the regrid build's, supplied as one pattern.
handoff-trial-layout-bad:
	mkdir -p $(LOG_DIR)
	for build in recovery:shapes:$(RECOVERY_DIR) regrid:regular:$(REGRID_DIR); do \
	  IFS=: read name supply dir <<< "$$build"; \
	  for case in $(LAYOUT_FAULTS); do \
	    fault=$${case%%:*}; bars=$${case#*:}; out=$$dir/trial/layout_$$fault; \
	    mkdir -p $$out; \
	    if TRIAL_SUPPLY=$$supply TRIAL_FAULT=$$fault TRIAL_LEF=$$dir/handoff/$(DESIGN).lef TRIAL_OUT=$$out \
	         $(PNR) $(PNR_FLAGS) $(LAYOUT_CASES)/trial.tcl > $(LOG_DIR)/trial_layout_$${name}_$$fault.log 2>&1; then \
	      echo "trial: fault $$fault passed the $$name trial"; exit 1; \
	    fi; \
	    for bar in $$(echo $$bars | tr , ' '); do \
	      grep "^trial: $$bar  *FAIL" $$out/trial.rpt || exit 1; \
	    done; \
	  done; \
	done
	mkdir -p $(RECOVERY_DIR)/trial/layout_margin
	! TRIAL_MARGIN=12.50 TRIAL_LEF=$(RECOVERY_DIR)/handoff/$(DESIGN).lef \
	  TRIAL_OUT=$(RECOVERY_DIR)/trial/layout_margin \
	  $(PNR) $(PNR_FLAGS) $(LAYOUT_CASES)/trial.tcl > $(LOG_DIR)/trial_layout_margin.log 2>&1
	grep '^trial: violations  *FAIL' $(RECOVERY_DIR)/trial/layout_margin/trial.rpt

# The models' clock pin loads are those that a BUFx12f sees. Other clock
# drivers of a top are timed here on the recovery build, each against the
# optimistic margin that the integration notes give for it
# (cell:ohm:pF:margin).
.PHONY: handoff-trial-drivers

DRIVER_CASES := BUFx4_ASAP7_75t_L:0.1:0:6 BUFx8_ASAP7_75t_L:0.1:0:2.5 BUFx12f_ASAP7_75t_L:60:0.012:2

handoff-trial-drivers:
	mkdir -p $(RECOVERY_DIR)/trial/drivers
	rm -f $(RECOVERY_DIR)/trial/drivers/drivers.csv
	for case in $(DRIVER_CASES); do \
	  IFS=: read cell ohm pf margin <<< "$$case"; \
	  name=$${cell%%_*}_$${ohm}ohm; dir=$(RECOVERY_DIR)/trial/drivers/$$name; mkdir -p $$dir; \
	  python3 $(TRIAL_CASES)/make_wrapper.py --output $$dir/psd_wrap.v --spef $$dir/psd_wrap.spef \
	    --clock-driver $$cell --clock-wire $$ohm $$pf || exit 1; \
	  for corner in SS FF; do \
	    for view in flat model; do \
	      WRAP_VIEW=$$view WRAP_CORNER=$$corner WRAP_MODE=func WRAP_VIEWS=$(RECOVERY_DIR)/handoff \
	      WRAP_NETLIST=$$dir/psd_wrap.v WRAP_SPEF=$$dir/psd_wrap.spef WRAP_OUT=$$dir/func_$${corner}_$$view.csv \
	        $(PNR) $(PNR_FLAGS) $(TRIAL_CASES)/time_wrap.tcl > $(LOG_DIR)/trial_driver_$${name}_$${corner}_$$view.log 2>&1 \
	        || exit 1; \
	    done; \
	    python3 scripts/compare_timing.py --mode func --label "$$name $$corner" \
	      --optimistic $$margin \
	      --flat $$dir/func_$${corner}_flat.csv --model $$dir/func_$${corner}_model.csv \
	      --rules $(TRIAL_CASES)/untimed.txt --table $(RECOVERY_DIR)/trial/drivers/drivers.csv || exit 1; \
	  done; \
	done

# A scan chain joined through the top: scan_out[0] drives scan_in[1]
# through a top buffer, in shift mode. The model keeps no credit for the
# clock path that the two ends share inside the block, so it may read the
# path pessimistic by any amount, but optimistic by no more than 1 ps.
.PHONY: handoff-trial-loop

LOOP_DIR = $(RECOVERY_DIR)/trial/loop

handoff-trial-loop:
	mkdir -p $(LOOP_DIR)
	python3 $(TRIAL_CASES)/make_wrapper.py --output $(LOOP_DIR)/psd_wrap.v --spef $(LOOP_DIR)/psd_wrap.spef \
	  --loop 'scan_out[0]:scan_in[1]'
	for corner in SS FF; do \
	  for view in flat model; do \
	    WRAP_VIEW=$$view WRAP_CORNER=$$corner WRAP_MODE=shift WRAP_VIEWS=$(RECOVERY_DIR)/handoff \
	    WRAP_NETLIST=$(LOOP_DIR)/psd_wrap.v WRAP_SPEF=$(LOOP_DIR)/psd_wrap.spef \
	    WRAP_OUT=$(LOOP_DIR)/shift_$${corner}_$$view.csv \
	      $(PNR) $(PNR_FLAGS) $(TRIAL_CASES)/time_wrap.tcl > $(LOG_DIR)/trial_loop_$${corner}_$$view.log 2>&1 \
	      || exit 1; \
	  done; \
	  python3 scripts/compare_timing.py --mode shift --label "loop $$corner" --pessimistic 1000 \
	    --flat $(LOOP_DIR)/shift_$${corner}_flat.csv --model $(LOOP_DIR)/shift_$${corner}_model.csv \
	    --rules $(TRIAL_CASES)/untimed.txt | grep -v ' FAIL ' || exit 1; \
	  grep -h '^scan_in\[1\],' $(LOOP_DIR)/shift_$${corner}_flat.csv $(LOOP_DIR)/shift_$${corner}_model.csv; \
	done

# ----------------------------------------------------------------------
# Probe of the model writer
# ----------------------------------------------------------------------

# The low-power build's shift models read m_idx_tready's setup arc worse
# than flat timing. The probe holds the scan enable of one flop off that
# port's paths at 1 in a functional model session: the model's arc moves
# and no timed path does. A flop whose scan enable moves nothing must fail
# it.
.PHONY: handoff-model-probe

PROBE_DIR = $(LOWPOWER_DIR)/trial/model_probe

handoff-model-probe:
	mkdir -p $(LOG_DIR)
	PROBE_RESULTS=$(LOWPOWER_DIR) PROBE_CORNER=SS PROBE_PORT=m_idx_tready PROBE_BAR=5 \
	  PROBE_PIN='u_index.fifo_count_q[0]$$_SDFF_PP0_/SE' PROBE_OUT=$(PROBE_DIR)/count \
	  $(PNR) $(PNR_FLAGS) $(TRIAL_CASES)/model_probe.tcl > $(LOG_DIR)/model_probe.log 2>&1
	grep '^model_probe: ' $(LOG_DIR)/model_probe.log
	! PROBE_RESULTS=$(LOWPOWER_DIR) PROBE_CORNER=SS PROBE_PORT=m_idx_tready PROBE_BAR=5 \
	  PROBE_PIN='u_pool.active_q$$_SDFFE_PP0P_/SE' PROBE_OUT=$(PROBE_DIR)/pool \
	  $(PNR) $(PNR_FLAGS) $(TRIAL_CASES)/model_probe.tcl > $(LOG_DIR)/model_probe_bad.log 2>&1
	grep '^model_probe: ' $(LOG_DIR)/model_probe_bad.log
	grep -q 'moved by no more than 5 ps' $(LOG_DIR)/model_probe_bad.log
