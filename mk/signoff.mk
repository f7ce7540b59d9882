# ============================================================================
# signoff.mk : landing checks and sign-off runs
# ============================================================================

SIGNOFF := signoff

.PHONY: ci ci-lock ci-function ci-early

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
ci: ci-lock ci-function ci-flow check-floorplan-ci ci-early

ci-lock:
	$(SIGNOFF) lock

ci-function:
	$(SIGNOFF) run signoff/gsu_top.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/gsu_channel.toml --only lock,design

ci-early: build/gsu_channel/7_global_place.odb build/gsu_channel/9_abstract.lef build/gsu_top/1_synth.v
	$(SIGNOFF) run signoff/gsu_channel.toml --early build/gsu_channel/7_global_place.odb
	$(SIGNOFF) run signoff/gsu_top.toml --early build/gsu_top/1_synth.v
