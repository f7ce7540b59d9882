# ============================================================================
# flow.mk : physical design flow of gsu_channel and gsu_top
# ============================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef
# Threads are fixed for each level, so that a run repeats exactly: the
# partition takes four in every stage but detailed routing and the ECO, whose
# detailed route is a full one, eight there; the top eight in every stage.
# On twelve threads the top's detailed route of run r23 grew from 29.5 GB
# to 49 GB in its late passes, with 33 violations left, and was killed for
# memory.
FLOW_THREADS  := 4
ROUTE_THREADS := 8
gsu_top_THREADS := 8
gsu_top_ROUTE_THREADS := 8
level_threads = $(if $(filter 11_detail_route 11_eco 11_eco_fast,$(2)),$(or $($(1)_ROUTE_THREADS),$(ROUTE_THREADS)),$(or $($(1)_THREADS),$(FLOW_THREADS)))
OPENROAD      = openroad -threads $(call level_threads,$(1),$(2)) -no_init -no_splash -exit
YOSYS        := yosys -q
PYTHON_FLOW  := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# The pictures read the odb, and OpenROAD's Python also holds KLayout
PICTURE      := openroad -python -threads 1 -no_splash -exit flow/scripts/picture.py

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
FLOW_VT_LIST  := RVT LVT
FLOW_LIB_KIND := AO INVBUF OA SIMPLE
kit_liberty    = $(foreach vt,$(FLOW_VT_LIST),$(foreach kind,$(FLOW_LIB_KIND),$(notdir $(basename $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib.gz)))) asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
kit_liberty_slow    = $(kit_liberty)
kit_liberty_fast    = $(subst _SS_,_FF_,$(kit_liberty))
kit_liberty_typical = $(subst _SS_,_TT_,$(kit_liberty))
KIT_GDS       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
KIT_LYT       := $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_LEF      := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF      := $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
SRAM_MACROS   := fakeram_256x128 fakeregfile_128x64 fakeram7_64x256

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
gsu_channel_RTL      := rtl/gsu_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/channel/*.sv)
gsu_channel_MACROS   :=
gsu_channel_BLOCKS   :=
gsu_channel_BLOCK_RTL :=
gsu_channel_SDC      ?= constraints/gsu_channel_func.sdc
gsu_channel_SDC_SOURCES := constraints/gsu_channel_vault_latency.sdc
gsu_channel_SHIFT_SDC ?= constraints/gsu_channel_shift.sdc

gsu_top_RTL          := rtl/gsu_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv)
gsu_top_MACROS       := $(SRAM_MACROS)
gsu_top_BLOCKS       := gsu_channel
gsu_top_BLOCK_RTL    := $(gsu_channel_RTL)
gsu_top_SDC          ?= constraints/gsu_top_flow.sdc
gsu_top_SDC_SOURCES  := constraints/gsu_top_func.sdc constraints/gsu_top_hold.sdc
gsu_top_SHIFT_SDC    ?= constraints/gsu_top_shift.sdc
# Constraints of a level's timing views: the functional ones. The top's flow
# file adds hold exceptions for its repair stages and sources the functional
# file beside it, which a views session cannot find from its own copy.
gsu_channel_VIEWS_SDC ?= $(gsu_channel_SDC)
gsu_top_VIEWS_SDC    ?= constraints/gsu_top_func.sdc
# Files that the views' constraints source
gsu_channel_VIEWS_SOURCES := $(gsu_channel_SDC_SOURCES)
gsu_top_VIEWS_SOURCES :=
# Scripts that a stage of this level sources besides its own
gsu_top_SCRIPTS_7_global_place := flow/scripts/dsw_repeaters.tcl
gsu_top_SCRIPTS_8_detail_place := flow/scripts/dsw_repeaters.tcl
gsu_channel_SCRIPTS_9_cts := flow/scripts/clock_balance.tcl flow/scripts/scan_order.tcl
gsu_top_SCRIPTS_9_cts := flow/scripts/clock_trunk.tcl flow/scripts/clock_balance.tcl flow/scripts/scan_order.tcl
gsu_top_SCRIPTS_10_global_route := flow/scripts/dsw_repeaters.tcl

# Trial depths only: the default of QUEUE_DEPTH stays in the package.
gsu_channel_PARAMETERS ?=
gsu_top_PARAMETERS     ?=

# Views of the hardened blocks that the top is built on: the routed ones by
# default. BLOCK_VIEWS_FROM=early takes views of the partition's global-route
# database instead, so that the top can start while the partition routes.
BLOCK_VIEWS_FROM ?=
block_view_dir = build/$(1)$(if $(BLOCK_VIEWS_FROM),/$(BLOCK_VIEWS_FROM))

FLOW_STAGES := 2_scan 3_floorplan 4_pins 5_macros 6_pdn 7_global_place 8_detail_place \
               9_cts 9_hold 9_hold_fast 10_global_route 11_detail_route 11_eco 11_eco_fast 12_finish

# Settings section that each stage reads
section_1_synth          := Synthesis
section_2_scan           := Scan
section_3_floorplan      := Floorplan
section_4_pins           := Pins
section_5_macros         := Macros
section_6_pdn            := Power grid
section_7_global_place   := Placement
section_8_detail_place   := Placement
section_9_cts            := Clock tree
section_9_hold           := Clock tree
section_9_hold_fast      := Clock tree
section_10_global_route  := Routing
section_11_detail_route  := Detailed routing
section_11_eco           := ECO
section_11_eco_fast      := ECO
section_12_finish        := Finish
section_abstract         := Finish

script_2_scan            := scan_swap
script_3_floorplan       := floorplan
script_4_pins            := pins
script_5_macros          := macros
script_6_pdn             := pdn
script_7_global_place    := global_place
script_8_detail_place    := detail_place
script_9_cts             := cts
script_9_hold            := hold
script_9_hold_fast       := hold
script_10_global_route   := global_route
script_11_detail_route   := detail_route
script_11_eco            := eco
script_11_eco_fast       := eco
script_12_finish         := finish

upstream_2_scan          := 1_synth.v
upstream_3_floorplan     := 2_scan.odb
upstream_4_pins          := 3_floorplan.odb
upstream_5_macros        := 4_pins.odb
upstream_6_pdn           := 5_macros.odb
upstream_7_global_place  := 6_pdn.odb
upstream_8_detail_place  := 7_global_place.odb
upstream_9_cts           := 8_detail_place.odb
upstream_9_hold          := 9_cts.odb
upstream_9_hold_fast     := 9_hold.odb
upstream_10_global_route := 9_hold_fast.odb
upstream_11_detail_route := 10_global_route.odb
upstream_11_eco          := 11_detail_route.odb
upstream_11_eco_fast     := 11_eco.odb
upstream_12_finish       := 11_eco_fast.odb
stage_upstream = $(or $($(1)_upstream_$(2)),$(upstream_$(2)))
# Hold is repaired after the tree and on the routed database once for each
# corner, in a session that loads that corner alone, so that every clock
# takes its own latency there (hold.tcl, eco.tcl). A stage whose corner a
# level's settings leave out passes the database on.
corner_9_hold            := slow
corner_9_hold_fast       := fast
corner_11_eco            := slow
corner_11_eco_fast       := fast

.PHONY: flow-always
flow-always:

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A key holds the hashes of everything that a stage reads and is rewritten
# only when that text changes, so make reruns a stage on content, not on date.
# $(1) settings file, $(2) section, $(3) files, $(4) extra text
define write_key
	@mkdir -p $(@D)
	@{ awk -v section="# $(2)" '/^# -+$$/ { getline title ; inside = (title == section) ; getline ; next } inside' $(1) ; \
	   cd $(FLOW_ROOT) && sha256sum $(3) ; echo '$(4)' ; } > $@.new
	@if cmp -s $@.new $@ ; then rm -f $@.new ; else mv $@.new $@ ; echo "key changed: $@" ; fi
endef

# $(1) level, $(2) stage, $(3) script, $(4) constraints if not the functional
# ones, $(5) corner, $(6) source stage of views, $(7) subfolder of views
define run_openroad
	cd $(FLOW_ROOT) && \
	FLOW_DESIGN=$(1) \
	FLOW_SETTINGS=$(FLOW_ROOT)/flow/$(1).tcl \
	FLOW_RESULTS=$(FLOW_ROOT)/build/$(1) \
	FLOW_SDC="$(abspath $(if $(4),$(4),$($(1)_SDC)))" \
	FLOW_CORNER=$(if $(5),$(5),slow) \
	FLOW_ABSTRACT_FROM=$(if $(6),$(6),12_finish) \
	FLOW_ABSTRACT_DIR=$(FLOW_ROOT)/build/$(1)$(if $(6),/$(if $(filter 8_detail_place,$(6)),placed,early))$(if $(7),/$(7)) \
	FLOW_VIEW_MODE=$(if $(7),$(7),func) \
	FLOW_LIBERTY="$(addprefix $(FLOW_ROOT)/build/$(1)/lib/,$(kit_liberty_$(if $(5),$(5),slow)))" \
	FLOW_MACRO_LIBERTY="$(foreach m,$($(1)_MACROS),$(FLOW_ROOT)/build/$(1)/lib/$(m).lib) $(foreach b,$($(1)_BLOCKS),$(FLOW_ROOT)/$(call block_view_dir,$(b))/abstract_$(if $(5),$(5),slow).lib)" \
	FLOW_FAST_LIBERTY="$(addprefix $(FLOW_ROOT)/build/$(1)/lib/,$(kit_liberty_fast))" \
	FLOW_FAST_MACRO_LIBERTY="$(foreach m,$($(1)_MACROS),$(FLOW_ROOT)/build/$(1)/lib/$(m).lib) $(foreach b,$($(1)_BLOCKS),$(FLOW_ROOT)/$(call block_view_dir,$(b))/abstract_fast.lib)" \
	FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEF="$(CELL_LEF)" \
	FLOW_MACRO_LEF="$(foreach m,$($(1)_MACROS),$(KIT_LEF_DIR)/$(m).lef) $(foreach b,$($(1)_BLOCKS),$(FLOW_ROOT)/$(call block_view_dir,$(b))/abstract.lef)" \
	FLOW_PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_STAGE=$(2) \
	FLOW_UPSTREAM=$(basename $(call stage_upstream,$(1),$(2))) \
	$(call OPENROAD,$(1),$(2)) flow/scripts/$(3).tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || { grep -v STA-1212 build/$(1)/logs/$(2).log | tail -20 ; exit 1 ; }
endef

# ----------------------------------------------------------------------------
# Stage rules of one level
# ----------------------------------------------------------------------------
define level_rules
$(1)_OUT := build/$(1)

$$($(1)_OUT)/lib/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $$(@D)
	zcat $$< > $$@

$$($(1)_OUT)/lib/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_LIB_COPIES := $$(addprefix $$($(1)_OUT)/lib/,$$(kit_liberty) $$(kit_liberty_fast) $$(kit_liberty_typical) $$(addsuffix .lib,$$($(1)_MACROS)))
$(1)_BLOCK_VIEWS := $$(foreach b,$$($(1)_BLOCKS),$$(call block_view_dir,$$(b))/abstract.lef $$(call block_view_dir,$$(b))/abstract_slow.lib $$(call block_view_dir,$$(b))/abstract_fast.lib)

$$($(1)_OUT)/1_synth.key: flow-always $$($(1)_LIB_COPIES)
	$$(call write_key,flow/$(1).tcl,$$(section_1_synth),$$($(1)_RTL) $$($(1)_BLOCK_RTL) flow/scripts/synth.tcl,$$($(1)_PARAMETERS) $$(kit_liberty))

$$($(1)_OUT)/1_synth.v: $$($(1)_OUT)/1_synth.key
	@mkdir -p $$($(1)_OUT)/logs
	cd $(FLOW_ROOT) && \
	FLOW_DESIGN=$(1) \
	FLOW_SETTINGS=$(FLOW_ROOT)/flow/$(1).tcl \
	FLOW_RESULTS=$(FLOW_ROOT)/build/$(1) \
	FLOW_RTL="$$($(1)_RTL)" \
	FLOW_BLOCK_RTL="$$($(1)_BLOCK_RTL)" \
	FLOW_PARAMETERS="$$($(1)_PARAMETERS)" \
	FLOW_LIBERTY="$$(addprefix $(FLOW_ROOT)/build/$(1)/lib/,$$(kit_liberty))" \
	FLOW_FLOP_LIBERTY=$(FLOW_ROOT)/build/$(1)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	FLOW_MACRO_LIBERTY="$$(addprefix $(FLOW_ROOT)/build/$(1)/lib/,$$(addsuffix .lib,$$($(1)_MACROS)))" \
	$(YOSYS) -l build/$(1)/logs/1_synth.log -c flow/scripts/synth.tcl > /dev/null

$$($(1)_OUT)/%.key: flow-always $$($(1)_LIB_COPIES) $$($(1)_BLOCK_VIEWS)
	$$(call write_key,flow/$(1).tcl,$$(section_$$*),$$($(1)_OUT)/$$(call stage_upstream,$(1),$$*) flow/scripts/$$(script_$$*).tcl $$($(1)_SCRIPTS_$$*) flow/scripts/common.tcl $$($(1)_BLOCK_VIEWS) $$(if $$(filter 7_% 8_% 9_% 10_% 11_% 12_%,$$*),$$(wildcard $$($(1)_SDC) $$($(1)_SDC_SOURCES))),$$($(1)_SDC) $$(corner_$$*))

$(foreach stage,$(FLOW_STAGES),
$$($(1)_OUT)/$(stage).key: $$($(1)_OUT)/$$(call stage_upstream,$(1),$(stage))
$$($(1)_OUT)/$(stage).odb: $$($(1)_OUT)/$(stage).key
	$$(call run_openroad,$(1),$(stage),$$(script_$(stage)),,$$(corner_$(stage))))

# Views of a hardened block, one corner a session
$$($(1)_OUT)/abstract.key: flow-always $$($(1)_OUT)/12_finish.odb
	$$(call write_key,flow/$(1).tcl,$$(section_abstract),$$($(1)_OUT)/12_finish.odb $$($(1)_OUT)/final.spef flow/scripts/abstract.tcl flow/scripts/common.tcl $$(wildcard $$($(1)_VIEWS_SDC) $$($(1)_VIEWS_SOURCES)),$$($(1)_VIEWS_SDC))

$$($(1)_OUT)/abstract.lef $$($(1)_OUT)/abstract_slow.lib &: $$($(1)_OUT)/abstract.key
	$$(call run_openroad,$(1),abstract_slow,abstract,$$($(1)_VIEWS_SDC),slow)

$$($(1)_OUT)/abstract_fast.lib: $$($(1)_OUT)/abstract.key
	$$(call run_openroad,$(1),abstract_fast,abstract,$$($(1)_VIEWS_SDC),fast)

$$($(1)_OUT)/abstract_typical.lib: $$($(1)_OUT)/abstract.key
	$$(call run_openroad,$(1),abstract_typical,abstract,$$($(1)_VIEWS_SDC),typical)

# Placed views for the early check of the level above, one corner a session
$$($(1)_OUT)/placed.key_views: flow-always $$($(1)_OUT)/8_detail_place.odb
	$$(call write_key,flow/$(1).tcl,$$(section_abstract),$$($(1)_OUT)/8_detail_place.odb flow/scripts/abstract.tcl flow/scripts/common.tcl $$(wildcard $$($(1)_VIEWS_SDC) $$($(1)_VIEWS_SOURCES)),$$($(1)_VIEWS_SDC))

$$($(1)_OUT)/placed/abstract.lef $$($(1)_OUT)/placed/abstract_slow.lib &: $$($(1)_OUT)/placed.key_views
	$$(call run_openroad,$(1),abstract_placed,abstract,$$($(1)_VIEWS_SDC),slow,8_detail_place)

$$($(1)_OUT)/placed/abstract_fast.lib: $$($(1)_OUT)/placed.key_views
	$$(call run_openroad,$(1),abstract_placed_fast,abstract,$$($(1)_VIEWS_SDC),fast,8_detail_place)

$$($(1)_OUT)/placed/abstract_typical.lib: $$($(1)_OUT)/placed.key_views
	$$(call run_openroad,$(1),abstract_placed_typical,abstract,$$($(1)_VIEWS_SDC),typical,8_detail_place)

# Early views from the global-route database, with the built tree
$$($(1)_OUT)/early.key_views: flow-always $$($(1)_OUT)/10_global_route.odb
	$$(call write_key,flow/$(1).tcl,$$(section_abstract),$$($(1)_OUT)/10_global_route.odb flow/scripts/abstract.tcl flow/scripts/common.tcl $$(wildcard $$($(1)_VIEWS_SDC) $$($(1)_VIEWS_SOURCES)),$$($(1)_VIEWS_SDC))

$$($(1)_OUT)/early/abstract.lef $$($(1)_OUT)/early/abstract_slow.lib &: $$($(1)_OUT)/early.key_views
	$$(call run_openroad,$(1),abstract_early,abstract,$$($(1)_VIEWS_SDC),slow,10_global_route)

$$($(1)_OUT)/early/abstract_fast.lib: $$($(1)_OUT)/early.key_views
	$$(call run_openroad,$(1),abstract_early_fast,abstract,$$($(1)_VIEWS_SDC),fast,10_global_route)

$$($(1)_OUT)/early/abstract_typical.lib: $$($(1)_OUT)/early.key_views
	$$(call run_openroad,$(1),abstract_early_typical,abstract,$$($(1)_VIEWS_SDC),typical,10_global_route)

# GDS
$$($(1)_OUT)/final.gds: $$($(1)_OUT)/12_finish.odb $(foreach b,$($(1)_BLOCKS),build/$(b)/final.gds)
	$(PYTHON_FLOW) flow/scripts/stream.py --def $$($(1)_OUT)/final.def --top $(1) --tech $(KIT_LYT) \
	  --lef $(TECH_LEF) $(CELL_LEF) $$(foreach m,$$($(1)_MACROS),$(KIT_LEF_DIR)/$$(m).lef) $$(foreach b,$$($(1)_BLOCKS),build/$$(b)/abstract.lef) \
	  --gds $(KIT_GDS) $$(foreach b,$$($(1)_BLOCKS),build/$$(b)/final.gds) \
	  --allow-empty 'fake.*' --out $$($(1)_OUT)/partial.gds > $$($(1)_OUT)/logs/stream.log 2>&1 \
	  || { tail -20 $$($(1)_OUT)/logs/stream.log ; exit 1 ; }
	mv $$($(1)_OUT)/partial.gds $$@

# Both modes are checked, each in a session of its own
$$($(1)_OUT)/ci.key: flow-always $$($(1)_OUT)/7_global_place.odb
	$$(call write_key,flow/$(1).tcl,Placement,$$($(1)_OUT)/7_global_place.odb flow/scripts/ci_checks.tcl flow/scripts/common.tcl $$(wildcard $$($(1)_SDC) $$($(1)_SHIFT_SDC)),$$($(1)_SDC) $$($(1)_SHIFT_SDC))

$$($(1)_OUT)/ci.pass: $$($(1)_OUT)/ci.key
	$$(call run_openroad,$(1),ci_func,ci_checks)
	@! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no match|no valid objects)' build/$(1)/logs/ci_func.log
	$$(call run_openroad,$(1),ci_shift,ci_checks,$$($(1)_SHIFT_SDC))
	@! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no match|no valid objects)' build/$(1)/logs/ci_shift.log
	touch $$@

$$($(1)_OUT)/placed.key: flow-always $$($(1)_OUT)/8_detail_place.odb
	$$(call write_key,flow/$(1).tcl,Placement,$$($(1)_OUT)/8_detail_place.odb flow/scripts/picture.py,)

$$($(1)_OUT)/placed.png: $$($(1)_OUT)/placed.key
	@mkdir -p build/$(1)/logs
	cd $(FLOW_ROOT) && $(PICTURE) $(1) placed > build/$(1)/logs/picture_placed.log 2>&1 \
	  || { tail -20 build/$(1)/logs/picture_placed.log ; exit 1 ; }
endef

# ----------------------------------------------------------------------------
# Views of the partition for both modes
# ----------------------------------------------------------------------------
# A timing view is written in one mode. Both modes clock the partition from
# its clk_core pin through the same trees, but the functional view has no
# hold arc on the chain inputs, which its constraints bound as static. The
# flow builds the top on the functional views; sign-off times the top in
# both modes on views of each corner that take the chain input pins from the
# shift view (scripts/merge_views.py), written one corner a session like the
# others.
# $(1) level, $(2) folder of the views with its slash, empty for the routed
# ones, $(3) source stage, $(4) its parasitics, $(5) log name tag,
# $(6) source stage argument of run_openroad
define mode_views
build/$(1)/$(2)shift.key: flow-always build/$(1)/$(3).odb
	$$(call write_key,flow/$(1).tcl,$$(section_abstract),build/$(1)/$(3).odb $(4) flow/scripts/abstract.tcl flow/scripts/common.tcl $$(wildcard $$($(1)_SHIFT_SDC)),$$($(1)_SHIFT_SDC))

$(foreach corner,slow fast typical,
build/$(1)/$(2)shift/abstract_$(corner).lib: build/$(1)/$(2)shift.key
	$$(call run_openroad,$(1),abstract$(5)_shift_$(corner),abstract,$$($(1)_SHIFT_SDC),$(corner),$(6),shift)

build/$(1)/$(2)signoff_$(corner).lib: build/$(1)/$(2)abstract_$(corner).lib build/$(1)/$(2)shift/abstract_$(corner).lib scripts/merge_views.py
	$(PYTHON_FLOW) scripts/merge_views.py build/$(1)/$(2)abstract_$(corner).lib build/$(1)/$(2)shift/abstract_$(corner).lib --out $$@
)
endef

$(eval $(call level_rules,gsu_channel))
$(eval $(call level_rules,gsu_top))
$(eval $(call mode_views,gsu_channel,,12_finish,build/gsu_channel/final.spef,,))
$(eval $(call mode_views,gsu_channel,placed/,8_detail_place,,_placed,8_detail_place))

# Routed picture of the top, with the die-switch bus and the clock trunk
build/gsu_top/final.key: flow-always build/gsu_top/12_finish.odb
	$(call write_key,flow/gsu_top.tcl,$(section_12_finish),build/gsu_top/12_finish.odb flow/scripts/picture.py,)

build/gsu_top/final.png: build/gsu_top/final.key
	@mkdir -p build/gsu_top/logs
	cd $(FLOW_ROOT) && $(PICTURE) gsu_top final > build/gsu_top/logs/picture_final.log 2>&1 \
	  || { tail -20 build/gsu_top/logs/picture_final.log ; exit 1 ; }

CHANNEL_SIGNOFF_VIEWS := $(foreach corner,slow fast typical,build/gsu_channel/signoff_$(corner).lib)
CHANNEL_PLACED_SIGNOFF_VIEWS := $(foreach corner,slow fast typical,build/gsu_channel/placed/signoff_$(corner).lib)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: final-pictures synth-channel place-channel abstract-channel route-channel gds-channel synth-top place-top route-top gds-top ci-flow check-floorplan check-floorplan-ci flow-pictures

synth-channel: build/gsu_channel/2_scan.odb
place-channel: build/gsu_channel/8_detail_place.odb
abstract-channel: build/gsu_channel/abstract.lef build/gsu_channel/abstract_fast.lib build/gsu_channel/abstract_typical.lib
route-channel: build/gsu_channel/12_finish.odb
gds-channel: build/gsu_channel/final.gds
route-top: build/gsu_top/12_finish.odb
gds-top: build/gsu_top/final.gds
synth-top: build/gsu_top/2_scan.odb
place-top: build/gsu_top/8_detail_place.odb
flow-pictures: build/gsu_channel/placed.png build/gsu_top/placed.png
final-pictures: build/gsu_top/final.png

ci-flow: build/gsu_channel/ci.pass

check-floorplan:
	$(PYTHON_FLOW) scripts/check_floorplan.py gsu_channel
	$(PYTHON_FLOW) scripts/check_floorplan.py gsu_top

# CI places the partition only as far as global placement
check-floorplan-ci: build/gsu_channel/7_global_place.odb
	$(PYTHON_FLOW) scripts/check_floorplan.py gsu_channel --stage 7_global_place
