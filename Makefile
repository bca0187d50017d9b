# Counter pool engine: synthesis, physical stages and partition views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
CLOCK_PS ?= 1000
# ABC's area script maps for delay too, but left 36% SLVT in the bank, above the bound of 35%.
ABC_SCRIPT ?= speed

RUNS := ctr_bank ctr_index-a ctr_index-b ctr_pool-a ctr_pool-b
LEVELS := ctr_bank ctr_index ctr_pool
STAGES := floorplan pdn place cts route eco finish

level = $(firstword $(subst -, ,$(1)))
rev = $(word 2,$(subst -, ,$(1)))

.PHONY: all synth floorplan pdn place views FORCE
all: place
synth: $(foreach run,$(RUNS),build/$(run)/1_synth.v)
floorplan: $(foreach run,$(RUNS),build/$(run)/2_floorplan.odb)
pdn: $(foreach run,$(RUNS),build/$(run)/3_pdn.odb)
place: $(foreach run,$(RUNS),build/$(run)/4_place.odb)
FORCE:

# Content stamps
# A stamp holds a hash of its settings and of its inputs' contents, and is rewritten only when that
# hash changes. Stages depend on stamps and not on their inputs' dates, because the build folder can
# come back from an earlier session while the checkout is laid anew.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis, once a level
rtl_files = $(shell jq -r '.files[]' $(1))
ctr_bank_RTL := $(call rtl_files,designs/ctr_bank.json)
ctr_index_RTL := $(call rtl_files,designs/ctr_index.json)
ctr_pool_RTL := $(call rtl_files,design.json)
ctr_pool_BLACKBOXES := ctr_bank ctr_index

define synth_rules
build/$(1)/.synth.stamp: flow/synth.tcl $$($(1)_RTL) FORCE
	$$(call stamp,$(1) $$($(1)_BLACKBOXES) $(CLOCK_PS) $(ABC_SCRIPT) $$($(1)_RTL),flow/synth.tcl $$($(1)_RTL))

build/$(1)/1_synth.v: build/$(1)/.synth.stamp
	LEVEL=$(1) BUILD=build/$(1) BLACKBOXES="$$($(1)_BLACKBOXES)" CLOCK_PS=$(CLOCK_PS) ABC_SCRIPT=$(ABC_SCRIPT) \
	RTL_FILES="$$($(1)_RTL)" yosys -c flow/synth.tcl -l build/$(1)/synth.log > /dev/null
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# A revision's netlist is its level's, copied only when it differs
define copy_rules
build/$(1)/1_synth.v: build/$(2)/1_synth.v
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@
endef
$(foreach run,$(filter %-a %-b,$(RUNS)),$(eval $(call copy_rules,$(run),$(call level,$(run)))))

# Physical stages
# Every stage also reads the shared scripts, the level's own files and its functional constraints.
# The top reads the partitions' views as well.
STAGE_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,$(STAGES)))
BACKEND_SCRIPTS := flow/route_util.tcl
# Leaf repair after the tree came after the bank's sign-off, so only the index and the top
# source it, and only their stages read it.
LEAF_SCRIPTS := flow/clock_leaves.tcl
SHARED_SCRIPTS := $(filter-out $(STAGE_SCRIPTS) $(BACKEND_SCRIPTS) $(LEAF_SCRIPTS) flow/synth.tcl flow/abstract.tcl flow/eco_vt.tcl,$(wildcard flow/*.tcl flow/*.py))
views = build/$(1)/$(2).lef build/$(1)/$(2)_slow.lib build/$(1)/$(2)_fast.lib build/$(1)/$(2)_typical.lib

# Arguments: run, stage, input database, output database, extra inputs, extra settings, and a
# script in place of the stage's own
define stage_rules
build/$(1)/.$(2).stamp: $(or $(7),flow/$(2).tcl) $$($(1)_INPUTS) $(5) build/$(1)/$(3) FORCE
	$$(call stamp,$$($(1)_ENV)$(if $(6), $(6)),$(or $(7),flow/$(2).tcl) $$($(1)_INPUTS) $(5) build/$(1)/$(3))

build/$(1)/$(4): build/$(1)/.$(2).stamp
	$$($(1)_ENV) $(6) openroad -exit -no_init -threads $(THREADS) $(or $(7),flow/$(2).tcl) 2>&1 | tee build/$(1)/$(basename $(4)).log
endef

define run_rules
$(1)_ENV := LEVEL=$(2) REV=$(3) BUILD=build/$(1) MODE_SDC=constraints/$(2).func.sdc THREADS=$(THREADS)
# Every level reads the top's outline: the partitions take their drop points from it. The
# index also places its west pins from the top's pin map.
$(1)_INPUTS := $(SHARED_SCRIPTS) $(sort $(wildcard flow/$(2)/*) flow/ctr_pool/outline.tcl \
  $(if $(filter ctr_index,$(2)),flow/ctr_pool/pin_map.csv)) constraints/$(2).func.sdc \
  $(if $(filter ctr_index ctr_pool,$(2)),$(LEAF_SCRIPTS)) \
  $(if $(filter ctr_pool,$(2)),$(call views,ctr_bank,ctr_bank) $(call views,ctr_index-$(3),ctr_index))

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-place: build/$(1)/4_place.odb

$(call stage_rules,$(1),floorplan,1_synth.v,2_floorplan.odb)
$(call stage_rules,$(1),pdn,2_floorplan.odb,3_pdn.odb)
$(call stage_rules,$(1),place,3_pdn.odb,4_place.odb)
endef
$(foreach run,$(RUNS),$(eval $(call run_rules,$(run),$(call level,$(run)),$(call rev,$(run)))))

# Clock tree, routing and the final layout
# The runs in ECO_RUNS go through the ECO stage, and their final stage reads its database.
# The runs in VT_ECO_RUNS take the threshold-only ECO (flow/eco_vt.tcl) in its place: the
# index's routed database is too crowded at its worst corner for the ECO stage's buffers and
# moves, whose repairs run on wire-load models (see the script), and so are the top's
# channels.
ECO_RUNS ?= ctr_bank ctr_index-a ctr_index-b ctr_pool-a ctr_pool-b
VT_ECO_RUNS ?= ctr_index-a ctr_index-b ctr_pool-a ctr_pool-b
# The runs in ECO_BUFFER_RUNS also buffer, in that stage, the load pins that still miss the
# data slew limit or the hold margin on the extracted wires (see flow/eco_vt.tcl); revision
# A's runs meet both at sign-off without that step.
ECO_BUFFER_RUNS ?= ctr_index-b
# The runs in HOLD_RECOVERY_RUNS also take out, in that stage, the hold buffers that the
# extracted wires show unneeded (see flow/eco_vt.tcl). No run takes it: its trial on revision
# A's top left a router violation at a bank's edge that sign-off's routing check found.
HOLD_RECOVERY_RUNS ?=
eco = $(if $(filter $(1),$(ECO_RUNS)),1,0)
eco_script = $(if $(filter $(1),$(VT_ECO_RUNS)),flow/eco_vt.tcl)
routed_db = $(if $(filter 1,$(call eco,$(1))),6_eco.odb,6_route.odb)

define backend_rules
.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-finish
$(1)-cts: build/$(1)/5_cts.odb
$(1)-route: build/$(1)/6_route.odb
$(1)-eco: build/$(1)/6_eco.odb
$(1)-finish: build/$(1)/6_final.odb build/$(1)/6_final.gds

$(call stage_rules,$(1),cts,4_place.odb,5_cts.odb,$(BACKEND_SCRIPTS))
$(call stage_rules,$(1),route,5_cts.odb,6_route.odb,$(BACKEND_SCRIPTS))
$(call stage_rules,$(1),eco,6_route.odb,6_eco.odb,$(BACKEND_SCRIPTS),$(strip $(if $(filter $(1),$(ECO_BUFFER_RUNS)),ECO_BUFFERS=1) $(if $(filter $(1),$(HOLD_RECOVERY_RUNS)),ECO_HOLD_RECOVERY=1)),$(call eco_script,$(1)))
$(call stage_rules,$(1),finish,$(call routed_db,$(1)),6_final.odb,$(BACKEND_SCRIPTS),$(if $(filter 1,$(call eco,$(1))),ECO=1))
build/$(1)/6_final.gds build/$(1)/6_final.spef: build/$(1)/6_final.odb
endef
$(foreach run,$(RUNS),$(eval $(call backend_rules,$(run))))

# Partition views for the top, from each partition's final database
# Each view is written in a session of its own, with one corner loaded. VIEW_STAGE=4_place
# lets the top try a floorplan before the partitions are routed; such views miss the tree's
# latency, so nothing built on them is signed off.
PARTITIONS := ctr_bank ctr_index-a ctr_index-b
VIEW_STAGE ?= 6_final
view_db = build/$(1)/$(VIEW_STAGE).odb
# A routed database's views are timed on its extracted parasitics (flow/abstract.tcl).
view_inputs = $(call view_db,$(1)) $(if $(filter 6_%,$(VIEW_STAGE)),build/$(1)/$(VIEW_STAGE).spef)

define view_rules
$(1)_VIEW_ENV := LEVEL=$(2) REV=$(3) BUILD=build/$(1) MODE_SDC=constraints/$(2).func.sdc \
  ABSTRACT_DB=$(call view_db,$(1))

build/$(1)/.views.stamp: flow/abstract.tcl $(SHARED_SCRIPTS) constraints/$(2).func.sdc $(call view_inputs,$(1)) FORCE
	$$(call stamp,$$($(1)_VIEW_ENV),flow/abstract.tcl $(SHARED_SCRIPTS) constraints/$(2).func.sdc $(call view_inputs,$(1)))

build/$(1)/$(2).lef: build/$(1)/.views.stamp
	$$($(1)_VIEW_ENV) VIEW=lef CORNERS=slow openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl 2>&1 | tee build/$(1)/view_lef.log

build/$(1)/$(2)_%.lib: build/$(1)/.views.stamp
	$$($(1)_VIEW_ENV) VIEW=$$* CORNERS=$$* openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl 2>&1 | tee build/$(1)/view_$$*.log

.PHONY: $(1)-views
$(1)-views: $(call views,$(1),$(2))
views: $(1)-views
endef
$(foreach run,$(PARTITIONS),$(eval $(call view_rules,$(run),$(call level,$(run)),$(call rev,$(run)))))

# Sign-off of a revision: every level to GDS, the sign-off command on each, then the project's
# own checks. Every step runs, and the target fails at the end if any step failed. REV="a b"
# builds both revisions and signs them off side by side.
REV ?= a
SIGNOFF_RUNS = ctr_bank $(foreach rev,$(REV),ctr_index-$(rev) ctr_pool-$(rev))

.PHONY: signoff
# Revision B's top is compared with revision A's final layout.
signoff: $(foreach run,$(SIGNOFF_RUNS),$(run)-finish) ctr_bank-views $(foreach rev,$(REV),ctr_index-$(rev)-views) $(if $(filter b,$(REV)),ctr_pool-a-finish)
	bash scripts/signoff.sh $(REV)

# Checks of every landing (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci.sh

# Project checks that signoff does not make
.PHONY: check-latency check-xprop check-scan-%
check-latency:
	bash scripts/latency/run.sh
check-xprop:
	bash scripts/xprop/run.sh
check-scan-%:
	bash scripts/scan_shift/run.sh $*

include scripts/handoff/handoff.mk
