# ============================================================================
# bench.mk : top-level testbench build and runs
# ============================================================================

BENCH_DIR     := build/bench
BENCH_OBJ     := $(BENCH_DIR)/obj
BENCH_BINARY  := $(BENCH_OBJ)/Vgsu_tb
BENCH_PERIOD  := 1

BENCH_RTL     := rtl/gsu_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/channel/*.sv) \
                 $(wildcard rtl/top/*.sv) $(wildcard tb/models/*.v) $(wildcard tb/models/*.sv)
BENCH_SOURCES := tb/gsu_tb_vault.sv tb/gsu_tb_link.sv tb/gsu_tb_dsw.sv tb/gsu_tb.sv

BENCH_RUNS    := workload strided indexed config interleave64 busy hotbank \
                 reset_core reset_link reset_vault reset_all ordering
BENCH_QUICK   := workload strided reset_vault

.PHONY: test test-quick bench-build bench-cases bench-cases-check

# Build
bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	mkdir -p $(BENCH_OBJ)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module gsu_tb -Mdir $(BENCH_OBJ) \
	  $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Vectors
bench-cases:
	python3 model/gen_cases.py --out tests/cases

bench-cases-check:
	rm -rf $(BENCH_DIR)/cases
	python3 model/gen_cases.py --out $(BENCH_DIR)/cases > /dev/null
	diff -r -q tests/cases $(BENCH_DIR)/cases

# Runs, each judged by its last line. Verilator's own report lines begin with
# "- " and follow $finish, so they are left out.
define bench_run
	@mkdir -p $(BENCH_DIR)/logs
	@for run in $(1); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$run.log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $(BENCH_DIR)/logs/$$run.log; then \
	    printf "%-12s pass %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "%-12s FAIL %6.2f s  %s\n" $$run $$seconds "$$(grep -m 1 -E 'BENCH FAIL|Error|Assert' $(BENCH_DIR)/logs/$$run.log || true)"; \
	    touch $(BENCH_DIR)/logs/failed; \
	  fi; \
	done
	@grep -h "^FIGURE" $(BENCH_DIR)/logs/*.log || true
	@if [ -f $(BENCH_DIR)/logs/failed ]; then rm -f $(BENCH_DIR)/logs/failed; exit 1; fi
endef

test: bench-cases-check $(BENCH_BINARY)
	@rm -f $(BENCH_DIR)/logs/failed
	$(call bench_run,$(BENCH_RUNS))

test-quick: $(BENCH_BINARY)
	@rm -f $(BENCH_DIR)/logs/failed
	$(call bench_run,$(BENCH_QUICK))
