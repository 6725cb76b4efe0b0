# Checks of the targets that signoff does not measure

# Each check takes a level and a database: by default the slice, and its routed database or, for
# clock-tree, its clock tree database. BREAK=1 plants faults in memory before a check measures, so
# that it is seen to fail, and leaves the file as it is.
LEVEL ?= pcl_slice
CORNER ?= ss
MODE ?= func
DB ?=
SPEF ?=
SLICE_DB ?= $(BUILD)/pcl_slice/final.odb
BREAK ?=
BREAK_GATES ?=
TOP_SIGNOFF ?= $(BUILD)/signoff/sortie_pcl
SLICE_SIGNOFF ?= $(BUILD)/signoff/pcl_slice
CHECKS_DIR := $(BUILD)/h3
CHECK_OPENROAD := openroad -no_init -exit

routed_db = $(or $(DB),$(BUILD)/$(LEVEL)/final.odb)
tree_db = $(or $(DB),$(if $(filter sortie_pcl,$(LEVEL)),$(BUILD)/sortie_pcl/4_cts.odb,$(BUILD)/pcl_slice/cts.odb))
check_env = LEVEL=$(LEVEL) THREADS=$(THREADS) BREAK=$(BREAK) RESULTS_DIR=$(CHECKS_DIR)

.PHONY: manufacturability clock-tree cell-mix flat-timing ir-share ir-share-cases checks checks-faults

manufacturability:
	@mkdir -p $(CHECKS_DIR)
	@$(check_env) DB=$(routed_db) $(CHECK_OPENROAD) scripts/manufacturability.tcl 2>&1 \
	  | grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' \
	  | tee $(CHECKS_DIR)/manufacturability.$(LEVEL).log

clock-tree:
	@mkdir -p $(CHECKS_DIR)
	@$(check_env) DB=$(tree_db) CORNER=$(CORNER) SPEF=$(SPEF) $(CHECK_OPENROAD) scripts/clock_tree.tcl 2>&1 \
	  | grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' \
	  | tee $(CHECKS_DIR)/clock_tree.$(LEVEL).$(basename $(notdir $(tree_db))).$(CORNER).log

cell-mix:
	@mkdir -p $(CHECKS_DIR)
	@$(check_env) DB=$(routed_db) SLICE_DB=$(SLICE_DB) $(CHECK_OPENROAD) scripts/cell_mix.tcl 2>&1 \
	  | grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' \
	  | tee $(CHECKS_DIR)/cell_mix.$(LEVEL).log

# The flat run takes each level's final netlist and parasitics from its whole signoff run.
flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@MODE=$(MODE) CORNER=$(CORNER) BREAK=$(BREAK) BREAK_GATES=$(BREAK_GATES) TOP_SIGNOFF=$(TOP_SIGNOFF) SLICE_SIGNOFF=$(SLICE_SIGNOFF) sta -no_init -exit scripts/flat_timing.tcl 2>&1 \
	  | grep -v -e '^Warning' -e '^OpenSTA' -e '^License' -e '^This' -e '^under' -e '^$$' \
	  | tee $(CHECKS_DIR)/flat_timing.$(MODE).$(CORNER).log

ir-share:
	@$(PYTHON) scripts/ir_share.py

# Two pairs of small reports in the form of signoff's, in tests/cases/ir_share: one within every
# share, and one with the slice over 1% on VDD, the sum over 3% and the slices' power left out of the
# top. The second must fail.
IR_CASES := tests/cases/ir_share
ir-share-cases:
	$(PYTHON) scripts/ir_share.py --slice $(IR_CASES)/good_slice.json --top $(IR_CASES)/good_top.json
	! $(PYTHON) scripts/ir_share.py --slice $(IR_CASES)/bad_slice.json --top $(IR_CASES)/bad_top.json

# The checks on the databases, then the checks on the sign-off runs' results; `make checks` runs
# both. The top's clock tree adds the slice's own figures at the same corner, taken from the last
# slice run. So the slice runs first, its routed database last, since the top is built on that one.
.PHONY: checks-db checks-signoff
checks-db:
	@failed=0; \
	for level in pcl_slice sortie_pcl; do \
	  $(MAKE) --no-print-directory manufacturability LEVEL=$$level || failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory cell-mix LEVEL=$$level || failed=$$((failed + 1)); \
	  for db in "" $(BUILD)/$$level/final.odb; do \
	    for corner in ss ff; do \
	      $(MAKE) --no-print-directory clock-tree LEVEL=$$level CORNER=$$corner DB=$$db || failed=$$((failed + 1)); \
	    done; \
	  done; \
	done; \
	$(MAKE) --no-print-directory scan-shift-final || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory four-state || failed=$$((failed + 1)); \
	echo "checks on the databases: $$failed failing"; \
	[ $$failed -eq 0 ]

checks-signoff:
	@failed=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    $(MAKE) --no-print-directory flat-timing MODE=$$mode CORNER=$$corner || failed=$$((failed + 1)); \
	  done; \
	done; \
	$(MAKE) --no-print-directory ir-share || failed=$$((failed + 1)); \
	echo "checks on the sign-off runs: $$failed failing"; \
	[ $$failed -eq 0 ]

checks:
	@failed=0; \
	$(MAKE) --no-print-directory checks-db || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory checks-signoff || failed=$$((failed + 1)); \
	echo "checks: $$failed of 2 groups failing"; \
	[ $$failed -eq 0 ]

# Every check must fail on its bad input, and only after the fault was planted.
FAULT_RUNS := manufacturability "manufacturability LEVEL=sortie_pcl" clock-tree cell-mix flat-timing
checks-faults: ir-share-cases
	@for run in $(FAULT_RUNS); do \
	  echo "$$run with BREAK=1"; \
	  if $(MAKE) --no-print-directory $$run BREAK=1 > $(CHECKS_DIR)/fault.log 2>&1; then \
	    echo "$$run passed with faults planted"; exit 1; \
	  fi; \
	  grep -q '^fault:' $(CHECKS_DIR)/fault.log || { tail -n 5 $(CHECKS_DIR)/fault.log; echo "$$run failed before planting"; exit 1; }; \
	  grep -E '^(fault|FAIL)' $(CHECKS_DIR)/fault.log; \
	done
	@echo "flat-timing in shift mode with the clock gates as the constraints hold them"; \
	if $(MAKE) --no-print-directory flat-timing MODE=shift BREAK_GATES=1 > $(CHECKS_DIR)/fault.log 2>&1; then \
	  echo "flat-timing passed with the clock gates as the constraints hold them"; exit 1; \
	fi; \
	grep -q '^FAIL: [0-9]* clock gates pass no clock' $(CHECKS_DIR)/fault.log || { tail -n 5 $(CHECKS_DIR)/fault.log; echo "flat-timing failed otherwise"; exit 1; }; \
	grep -E '^(fault|FAIL)' $(CHECKS_DIR)/fault.log
