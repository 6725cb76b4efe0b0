# Read-back of the hand-off views

# The views are read from HANDOFF_DIR, and the block's own timing from its sign-off run (TOP_SIGNOFF)
# with the final slice views. VIEWS_DIR, given on the command line, names other slice views.
# BREAK=lef, m7, direction, setup or early (1 for all five) plants that fault in a copy first.
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_CHECK_VIEWS = $(if $(filter command line,$(origin VIEWS_DIR)),$(VIEWS_DIR),$(FINAL_VIEWS_DIR))
HANDOFF_FAULTS := lef m7 direction setup early

.PHONY: handoff-check handoff-check-faults

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@HANDOFF_DIR=$(HANDOFF_DIR) TOP_SIGNOFF=$(TOP_SIGNOFF) VIEWS_DIR=$(HANDOFF_CHECK_VIEWS) CHECK_DIR=$(HANDOFF_CHECK_DIR) \
	  BREAK=$(BREAK) THREADS=$(THREADS) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_readback.tcl 2>&1 \
	  | grep -v -e '^\[INFO ODB' -e '^\[INFO ORD-0030' \
	  | tee $(HANDOFF_CHECK_DIR)/handoff_check$(if $(BREAK),.$(BREAK)).log

# Every fault must fail the read-back, and only after it was planted.
handoff-check-faults:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@for fault in $(HANDOFF_FAULTS); do \
	  echo "handoff-check with BREAK=$$fault"; \
	  if $(MAKE) --no-print-directory handoff-check BREAK=$$fault > $(HANDOFF_CHECK_DIR)/fault.log 2>&1; then \
	    echo "handoff-check passed with the $$fault fault planted"; exit 1; \
	  fi; \
	  grep -q '^fault:' $(HANDOFF_CHECK_DIR)/fault.log \
	    || { tail -n 5 $(HANDOFF_CHECK_DIR)/fault.log; echo "handoff-check failed before planting $$fault"; exit 1; }; \
	  grep -E 'fault:|FAIL' $(HANDOFF_CHECK_DIR)/fault.log; \
	done
