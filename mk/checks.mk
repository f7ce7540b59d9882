# ============================================================================
# checks.mk : own sign-off checks on the final layout of both levels
# ============================================================================

CHECKS_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECKS_BUILD  ?= build
CHECKS_OUT    ?= build/checks

FINAL_CHANNEL := $(addprefix $(CHECKS_BUILD)/gsu_channel/,final.odb final.def final.v final.spef)
FINAL_TOP     := $(addprefix $(CHECKS_BUILD)/gsu_top/,final.odb final.def final.v final.spef)

.PHONY: own-checks check-final-channel check-final-top check-flat-timing input-budgets

# Only files that the final stage writes as a side product are named, and no
# rule makes them, so a missing one stops make and no stage is rerun. The
# partition's views, which flat timing compares against, are left out,
# because their rules would rerun the abstract stage. A missing view fails
# the check instead.
own-checks: check-final-channel check-final-top check-flat-timing

check-final-channel: $(FINAL_CHANNEL)
	$(CHECKS_PYTHON) scripts/check_floorplan.py gsu_channel --stage final \
	  --results $(CHECKS_BUILD)/gsu_channel --out $(CHECKS_OUT)

check-final-top: $(FINAL_TOP)
	$(CHECKS_PYTHON) scripts/check_floorplan.py gsu_top --stage final \
	  --results $(CHECKS_BUILD)/gsu_top --out $(CHECKS_OUT)

check-flat-timing: $(FINAL_CHANNEL) $(FINAL_TOP)
	$(CHECKS_PYTHON) scripts/check_flat_timing.py --build $(CHECKS_BUILD) --out $(CHECKS_OUT)

# The partition's minimum input delays are measured again on the final
# layouts of both levels. It stays out of own-checks, because its four flat
# sessions take about 20 minutes, two at a time, and 3.5 GB each.
input-budgets: $(FINAL_CHANNEL) $(FINAL_TOP)
	$(CHECKS_PYTHON) scripts/input_budgets.py --build $(CHECKS_BUILD) --out $(CHECKS_OUT)/budgets
