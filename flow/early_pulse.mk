# EARLY CORE PULSE
# A shortest core pulse just after a write's first frame, with a read polled through the dropped write,
# at both ends of each level's ring clock range. The test is a patch on a copy of the release 1.6 bench
# of the release 1.1 RTL and of the grade, so the bench of the sign-off stays as it is.
EARLY_PULSE_DIR = build/early_pulse16
EARLY_PULSE_FAULT_DIR = build/early_pulse16_fault
EARLY_PULSE_JOBS ?= 4
EARLY_PULSE = $(PYTHON) scripts/early_pulse.py --jobs $(EARLY_PULSE_JOBS) $(foreach model,$(CELL_MODELS),--cells $(model))

.PHONY: early-pulse early-pulse-fault

early-pulse: $(R16_DESIGN_fast) $(R16_DESIGN_a1)
	$(EARLY_PULSE) --src $(R16_SRC_15) --design $(R16_DESIGN_fast) --work $(EARLY_PULSE_DIR)/grade
	$(EARLY_PULSE) --src $(R16_SRC_11) --design $(R16_DESIGN_a1) --work $(EARLY_PULSE_DIR)/release_1_1

# The grade's RTL with the release 1.1 window of 16, run with the grade's defines, must fail the check
# that no frame after the errors gets retry within W + 1 clk periods of the release, and fail it first.
early-pulse-fault: $(R16_DESIGN_fast)
	if $(EARLY_PULSE) --src $(R16_SRC_15) --design $(R16_DESIGN_fast) --window 16 --work $(EARLY_PULSE_FAULT_DIR); then \
		echo "$@: the bench passed with a window of 16"; exit 1; fi
	grep -m 1 "^ERROR" $(EARLY_PULSE_FAULT_DIR)/early_pulse.log | grep "retry after the errors from a frame taken .* less than W + 1 clk periods" || \
		{ echo "$@: the first failure is not that of the first retry after the errors"; exit 1; }
