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

# Partition bench
CHANNEL_OBJ     := $(BENCH_DIR)/channel_obj
CHANNEL_BINARY  := $(CHANNEL_OBJ)/Vgsu_channel_tb
CHANNEL_RTL     := rtl/gsu_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/channel/*.sv) \
                   $(wildcard tb/models/*.v) $(wildcard tb/models/*.sv)
CHANNEL_SOURCES := tb/gsu_tb_vault.sv tb/gsu_channel_tb.sv
CHANNEL_RUNS    := traffic vault_reset divider

# Power-up bench, which sets clock-control and port registers inside the unit
# and so stays outside the sign-off benches
POWERUP_OBJ     := $(BENCH_DIR)/powerup_obj
POWERUP_BINARY  := $(POWERUP_OBJ)/Vgsu_powerup_tb
POWERUP_SOURCES := tb/gsu_powerup_tb.sv
POWERUP_RUNS    := powerup

.PHONY: test test-quick test-channel bench-build bench-cases bench-cases-check

# Build
define verilate
	mkdir -p $(2)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(1) -Mdir $(2) \
	  $(3) > $(4) 2>&1 \
	  || (tail -40 $(4); exit 1)
endef

bench-build: $(BENCH_BINARY) $(CHANNEL_BINARY) $(POWERUP_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	$(call verilate,gsu_tb,$(BENCH_OBJ),$(BENCH_RTL) $(BENCH_SOURCES),$(BENCH_DIR)/build.log)

$(CHANNEL_BINARY): $(CHANNEL_RTL) $(CHANNEL_SOURCES)
	$(call verilate,gsu_channel_tb,$(CHANNEL_OBJ),$(CHANNEL_RTL) $(CHANNEL_SOURCES),$(BENCH_DIR)/channel_build.log)

$(POWERUP_BINARY): $(BENCH_RTL) $(POWERUP_SOURCES)
	$(call verilate,gsu_powerup_tb,$(POWERUP_OBJ),$(BENCH_RTL) $(POWERUP_SOURCES),$(BENCH_DIR)/powerup_build.log)

# Vectors
bench-cases:
	python3 model/gen_cases.py --out tests/cases

bench-cases-check:
	rm -rf $(BENCH_DIR)/cases
	python3 model/gen_cases.py --out $(BENCH_DIR)/cases > /dev/null
	diff -r -q tests/cases $(BENCH_DIR)/cases

# Runs, each judged by its last line. Verilator's own report lines begin with
# "- " and follow $finish, so they are left out. The arguments are the runs,
# the binary and a prefix for the names of the logs.
define bench_run
	@mkdir -p $(BENCH_DIR)/logs
	@for run in $(1); do \
	  log=$(BENCH_DIR)/logs/$(3)$$run.log; \
	  start=$$(date +%s.%N); \
	  $(2) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $$log; then \
	    printf "%-20s pass %6.2f s\n" $(3)$$run $$seconds; \
	  else \
	    printf "%-20s FAIL %6.2f s  %s\n" $(3)$$run $$seconds "$$(grep -m 1 -E 'BENCH FAIL|Error|Assert' $$log || true)"; \
	    touch $(BENCH_DIR)/logs/failed; \
	  fi; \
	done
endef

define bench_verdict
	@grep -h "^FIGURE" $(BENCH_DIR)/logs/*.log || true
	@if [ -f $(BENCH_DIR)/logs/failed ]; then rm -f $(BENCH_DIR)/logs/failed; exit 1; fi
endef

test: bench-cases-check $(BENCH_BINARY) $(CHANNEL_BINARY) $(POWERUP_BINARY)
	@rm -f $(BENCH_DIR)/logs/failed
	$(call bench_run,$(BENCH_RUNS),$(BENCH_BINARY),)
	$(call bench_run,$(CHANNEL_RUNS),$(CHANNEL_BINARY),channel_)
	$(call bench_run,$(POWERUP_RUNS),$(POWERUP_BINARY),)
	$(call bench_verdict)

test-quick: $(BENCH_BINARY)
	@rm -f $(BENCH_DIR)/logs/failed
	$(call bench_run,$(BENCH_QUICK),$(BENCH_BINARY),)
	$(call bench_verdict)

test-channel: $(CHANNEL_BINARY)
	@rm -f $(BENCH_DIR)/logs/failed
	$(call bench_run,$(CHANNEL_RUNS),$(CHANNEL_BINARY),channel_)
	$(call bench_verdict)
