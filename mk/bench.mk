# Reference model, cases and testbench

BENCH_DIR := $(BUILD)/bench
BENCH_TESTS := workload updates core_reset fabric_reset ahb_errors review_ops review_limits match_logic hit_clear fabric_command port_range tree_cuts
BENCH_PERIOD_NS ?= 0.943
BENCH_RTL := rtl/pcl_pkg.sv $(filter-out rtl/pcl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/sortie_pcl_tb.sv $(sort $(wildcard tb/pcl_tb_*.sv))
BENCH_SOURCES := $(BENCH_RTL) $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/models/*.sv)) $(BENCH_TB)
BENCH_BIN := $(BENCH_DIR)/Vsortie_pcl_tb

.PHONY: cases bench

# check the model, then write the case files
cases:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/gen_cases.py --out tests/cases

# build the testbench with the RTL
$(BENCH_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --top-module sortie_pcl_tb -j $(THREADS) \
	  --Mdir $(BENCH_DIR)/obj -o ../Vsortie_pcl_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# run every test from the project root, as the sign-off does; Verilator's own report lines start with "- "
bench: $(BENCH_BIN)
	@failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  /usr/bin/time -f "%U %S" -o $(BENCH_DIR)/$$test.time \
	    $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  cpu=$$(awk '{printf "%.2f", $$1 + $$2}' $(BENCH_DIR)/$$test.time); \
	  total=$$(awk -v a=$$total -v b=$$cpu 'BEGIN {printf "%.2f", a + b}'); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$test  $$cpu s"; \
	  else \
	    echo "FAIL  $$test  $$cpu s  (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench: $$failed failing, $$total s of CPU"; \
	[ $$failed -eq 0 ]
