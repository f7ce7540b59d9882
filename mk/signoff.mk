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
	$(SIGNOFF) run signoff/gsu_top.toml --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/gsu_channel.toml --only lock,design

# The top is checked against the partition's placed views, since CI does not
# route the partition
PLACED_VIEWS := -D channel_views=build/gsu_channel/placed

ci-early: build/gsu_channel/7_global_place.odb build/gsu_channel/placed/abstract.lef \
          $(CHANNEL_PLACED_SIGNOFF_VIEWS) build/gsu_top/1_synth.v
	$(SIGNOFF) run signoff/gsu_channel.toml --early build/gsu_channel/7_global_place.odb
	$(SIGNOFF) run signoff/gsu_top.toml --early build/gsu_top/1_synth.v $(PLACED_VIEWS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is rebuilt to GDS, each sign-off run and own check is made, and
# the target fails at the end if any of them failed, so one miss does not
# hide the others. Each level's run is a target of its own, so that with
# make -j2 the partition's run goes on beside the top's flow; the top's run
# waits for the partition's, whose record its levels item reads. The own
# checks, the netlist simulations and the hand-off views are one target beside
# the top's run. Jobs are fixed a level: the partition's six beside the top's
# flow of eight threads, the top's ten beside the own checks.
SIGNOFF_JOBS_gsu_channel := 6
SIGNOFF_JOBS_gsu_top     := 10
SIGNOFF_STATUS := build/signoff_status

CHANNEL_SIGNOFF_INPUTS := \
  build/gsu_channel/final.gds build/gsu_channel/abstract.lef \
  build/gsu_channel/abstract_slow.lib build/gsu_channel/abstract_fast.lib build/gsu_channel/abstract_typical.lib \
  $(CHANNEL_SIGNOFF_VIEWS)
SIGNOFF_INPUTS := $(CHANNEL_SIGNOFF_INPUTS) build/gsu_top/final.gds

.PHONY: signoff signoff-gsu_channel signoff-gsu_top signoff-own

# A run's exit status is kept in a file, so that make goes on to the other
# level and the own checks whatever the run's outcome
signoff-gsu_channel: $(CHANNEL_SIGNOFF_INPUTS)
	@mkdir -p $(SIGNOFF_STATUS)
	@rc=0 ; $(SIGNOFF) run signoff/gsu_channel.toml -j $(SIGNOFF_JOBS_gsu_channel) --record || rc=$$? ; \
	  echo $$rc > $(SIGNOFF_STATUS)/gsu_channel.rc

signoff-gsu_top: $(SIGNOFF_INPUTS) signoff-gsu_channel
	@mkdir -p $(SIGNOFF_STATUS)
	@rc=0 ; $(SIGNOFF) run signoff/gsu_top.toml -j $(SIGNOFF_JOBS_gsu_top) --record || rc=$$? ; \
	  echo $$rc > $(SIGNOFF_STATUS)/gsu_top.rc

signoff-own: $(SIGNOFF_INPUTS)
	@mkdir -p $(SIGNOFF_STATUS)
	@rc=0 ; \
	$(MAKE) own-checks || rc=1 ; \
	$(MAKE) fourstate || rc=1 ; \
	$(MAKE) scan-flush || rc=1 ; \
	$(MAKE) handoff || rc=1 ; \
	echo $$rc > $(SIGNOFF_STATUS)/own.rc

signoff: signoff-gsu_top signoff-own
	@status=0 ; \
	for part in gsu_channel gsu_top own ; do \
	  rc=$$(cat $(SIGNOFF_STATUS)/$$part.rc 2>/dev/null || echo missing) ; \
	  echo "signoff run or own checks $$part: exit status $$rc" ; \
	  [ "$$rc" = 0 ] || status=1 ; \
	done ; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF      := build/handoff
HANDOFF_WORK := build/handoff_work
# Name of the run whose layout is handed off, for the constraints' text and
# the README's table
HANDOFF_RUN  ?=
# Each written constraint file is timed at every corner against the working
# one, two sessions at a time. HANDOFF_COMPARE= leaves that out.
HANDOFF_COMPARE ?= --compare
# The top's constraints are read on the partition views that its sign-off
# reads
gsu_top_HANDOFF_VIEWS := $(CHANNEL_SIGNOFF_VIEWS)

# The constraints are written stand-alone from the working files of each
# mode, then checked to read no other file and call nothing they do not
# define. The stamp holds the commit that made the level's files.
define handoff_level
$(HANDOFF)/$(1)/.done: build/$(1)/final.gds build/$(1)/abstract.lef build/$(1)/abstract_slow.lib \
                       build/$(1)/abstract_fast.lib build/$(1)/abstract_typical.lib \
                       $$($(1)_HANDOFF_VIEWS) signoff/$(1).toml $$(wildcard constraints/$(1)_*.sdc) \
                       scripts/handoff_sdc.py scripts/handoff_sdc.tcl scripts/check_handoff_sdc.py
	@mkdir -p $$(@D)
	cp build/$(1)/final.gds $$(@D)/$(1).gds
	cp build/$(1)/abstract.lef $$(@D)/$(1).lef
	$$(foreach corner,slow fast typical,cp build/$(1)/abstract_$$(corner).lib $$(@D)/$(1)_$$(corner).lib ;)
	cp build/$(1)/final.v $$(@D)/$(1).v
	cp build/$(1)/final.spef $$(@D)/$(1).spef
	$$(foreach mode,func shift,$(PYTHON_FLOW) scripts/handoff_sdc.py $(1) $$(mode) --out $$(@D)/$(1)_$$(mode).sdc \
	  --work $(HANDOFF_WORK)/$(1) $$(if $(HANDOFF_RUN),--run $(HANDOFF_RUN)) $(HANDOFF_COMPARE) ;)
	$(PYTHON_FLOW) scripts/check_handoff_sdc.py $$(@D)/$(1)_func.sdc $$(@D)/$(1)_shift.sdc
	{ git rev-parse --short=7 HEAD 2>/dev/null || echo unknown ; } > $$@
endef

$(foreach level,gsu_channel gsu_top,$(eval $(call handoff_level,$(level))))

# The partition's shift views, and the views for both modes that the top's
# sign-off reads
$(HANDOFF)/gsu_channel/.modes: $(HANDOFF)/gsu_channel/.done $(CHANNEL_SIGNOFF_VIEWS)
	$(foreach corner,slow fast typical,cp build/gsu_channel/shift/abstract_$(corner).lib $(@D)/gsu_channel_shift_$(corner).lib ;)
	$(foreach corner,slow fast typical,cp build/gsu_channel/signoff_$(corner).lib $(@D)/gsu_channel_both_modes_$(corner).lib ;)
	touch $@

.PHONY: handoff handoff-table

handoff: $(HANDOFF)/gsu_channel/.done $(HANDOFF)/gsu_channel/.modes $(HANDOFF)/gsu_top/.done

# The README's hand-off table, written for the README to take in by hand
handoff-table: handoff
	@[ -n "$(HANDOFF_RUN)" ] || { echo "make handoff-table needs HANDOFF_RUN=NAME" ; exit 1 ; }
	$(PYTHON_FLOW) scripts/handoff_table.py --run $(HANDOFF_RUN) --out $(HANDOFF)/table.md

# ----------------------------------------------------------------------------
# IR-drop feed points
# ----------------------------------------------------------------------------
.PHONY: power-sources

power-sources: build/gsu_top/6_pdn.odb
	$(PYTHON_FLOW) scripts/power_sources.py build/gsu_top/supply_sources.tsv --out signoff/gsu_top.sources.toml
