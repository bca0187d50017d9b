# Hand-off views of one revision, from the final databases as they stand
# No rule here names a database as a prerequisite: make would then run the finish stage's
# stamp and could start the stage. Each run's inputs stamp checks that the run is there and
# changes when it does.

HANDOFF := build/handoff-$(REV)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_RUNS := ctr_pool-$(REV) ctr_bank ctr_index-$(REV)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
handoff_stamps := $(HANDOFF_RUNS:%=$(HANDOFF_WORK)/%/.inputs.stamp)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=.%.sdc))
handoff_partition_views := $(foreach level,ctr_bank ctr_index,\
  $(addprefix $(HANDOFF)/$(level)/$(level),.lef $(HANDOFF_CORNERS:%=_%.lib)))

# The stamps come first, so that a missing run stops the hand-off before any session.
.PHONY: handoff
handoff: $(handoff_stamps) $(HANDOFF)/manifest.txt

# Every session logs to the work folder and shows the log's end if it fails.
handoff_session = > $(CURDIR)/$(1) 2>&1 || { tail -20 $(CURDIR)/$(1); exit 1; }

# The views' sessions find the database and its SPEF side by side in the work folder.
handoff_links = ln -sfn ../../../$(1)/6_final.odb $(HANDOFF_WORK)/$(1)/6_final.odb && \
  ln -sfn ../../$(2)/$(2).spef $(HANDOFF_WORK)/$(1)/6_final.spef

# The top's sessions run in a folder whose build/ holds this hand-off's partition views
# under the names that flow/common.tcl reads. The top's model and constraints then rest on
# the partitions' final databases, and not on whatever views the partition runs hold now.
HANDOFF_ROOT := $(HANDOFF_WORK)/root
handoff_root = mkdir -p $(HANDOFF_ROOT)/build && ln -sfn $(CURDIR)/flow $(HANDOFF_ROOT)/flow && \
  ln -sfn $(CURDIR)/constraints $(HANDOFF_ROOT)/constraints && \
  ln -sfn $(CURDIR)/$(HANDOFF)/ctr_bank $(HANDOFF_ROOT)/build/ctr_bank && \
  ln -sfn $(CURDIR)/$(HANDOFF)/ctr_index $(HANDOFF_ROOT)/build/ctr_index-$(REV)

# Arguments: run and level
define handoff_rules
$(HANDOFF_WORK)/$(1)/.inputs.stamp: FORCE
	@case "$(REV)" in a|b) ;; *) echo "handoff: REV is a or b, not '$(REV)'"; exit 1 ;; esac
	@for file in build/$(1)/6_final.odb build/$(1)/6_final.gds; do \
	  if [ ! -s $$$$file ]; then echo "handoff: $$$$file is missing; the hand-off takes finished runs and builds none"; exit 1; fi; \
	done
	$$(call stamp,$(REV),build/$(1)/6_final.odb build/$(1)/6_final.gds)

$(1)_HANDOFF_ENV := LEVEL=$(2) REV=$(REV) BUILD=$(CURDIR)/$(HANDOFF_WORK)/$(1) \
  ABSTRACT_DB=$(CURDIR)/$(HANDOFF_WORK)/$(1)/6_final.odb MODE_SDC=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(2).func.sdc
$(1)_HANDOFF_CD := $(if $(filter ctr_pool,$(2)),cd $(HANDOFF_ROOT) &&)
$(1)_HANDOFF_VIEWS := $(if $(filter ctr_pool,$(2)),$(handoff_partition_views))

# Netlist, parasitics, and the top's abstract
$(HANDOFF)/$(2)/$(2).v $(HANDOFF)/$(2)/$(2).spef $(if $(filter ctr_pool,$(2)),$(HANDOFF)/$(2)/$(2).lef) &: \
  scripts/handoff/extract.tcl $(HANDOFF_WORK)/$(1)/.inputs.stamp
	@mkdir -p $(HANDOFF)/$(2) $(HANDOFF_WORK)/$(1)
	LEVEL=$(2) HANDOFF_DB=build/$(1)/6_final.odb HANDOFF_OUT=$(HANDOFF)/$(2)/$(2) \
	  openroad -exit -no_init -threads $(THREADS) scripts/handoff/extract.tcl \
	  $$(call handoff_session,$(HANDOFF_WORK)/$(1)/extract.log)
	$(call handoff_links,$(1),$(2))
	$(if $(filter ctr_pool,$(2)),$$(handoff_root))

# Functional constraints for the timing views, without port drivers
# The partitions' constraints leave their drivers out under abstract.tcl, but the top's
# drive every input, clocks included, and write_timing_model would add a driver to every arc.
$(HANDOFF_WORK)/$(1)/$(2).func.sdc: constraints/$(2).func.sdc
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell[[:space:]]' $$< > $$@
	@if grep -q set_driving_cell $$@; then echo "handoff: a set_driving_cell in $$< is left in $$@"; rm $$@; exit 1; fi

# Timing views, one corner a session
$(HANDOFF)/$(2)/$(2)_%.lib: flow/abstract.tcl flow/common.tcl $(HANDOFF_WORK)/$(1)/$(2).func.sdc \
  $(HANDOFF)/$(2)/$(2).spef $$($(1)_HANDOFF_VIEWS)
	$$($(1)_HANDOFF_CD) $$($(1)_HANDOFF_ENV) VIEW=$$* CORNERS=$$* \
	  openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl \
	  $$(call handoff_session,$(HANDOFF_WORK)/$(1)/view_$$*.log)
	mv $(HANDOFF_WORK)/$(1)/$(2)_$$*.lib $$@

# Constraints of each mode on the final layout
$(HANDOFF)/$(2)/$(2).%.sdc: scripts/handoff/constraints.tcl flow/common.tcl constraints/$(2).%.sdc \
  $(HANDOFF)/$(2)/$(2).spef $$($(1)_HANDOFF_VIEWS)
	$$($(1)_HANDOFF_CD) LEVEL=$(2) REV=$(REV) HANDOFF_DB=$(CURDIR)/build/$(1)/6_final.odb \
	  HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(2)/$(2).spef HANDOFF_SDC=constraints/$(2).$$*.sdc \
	  HANDOFF_OUT=$(CURDIR)/$$@ openroad -exit -no_init -threads $(THREADS) $(CURDIR)/scripts/handoff/constraints.tcl \
	  $$(call handoff_session,$(HANDOFF_WORK)/$(1)/sdc_$$*.log)
endef
$(foreach run,$(HANDOFF_RUNS),$(eval $(call handoff_rules,$(run),$(call level,$(run)))))

# Partition abstracts and layouts
define handoff_partition_rules
$(HANDOFF)/$(2)/$(2).lef: flow/abstract.tcl flow/common.tcl $(HANDOFF_WORK)/$(1)/$(2).func.sdc $(HANDOFF)/$(2)/$(2).spef
	$$($(1)_HANDOFF_ENV) VIEW=lef CORNERS=slow openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl \
	  $$(call handoff_session,$(HANDOFF_WORK)/$(1)/view_lef.log)
	mv $(HANDOFF_WORK)/$(1)/$(2).lef $$@

$(HANDOFF)/$(2)/$(2).gds: $(HANDOFF_WORK)/$(1)/.inputs.stamp
	@mkdir -p $$(@D)
	cp build/$(1)/6_final.gds $$@
endef
$(foreach run,$(filter-out ctr_pool-%,$(HANDOFF_RUNS)),$(eval $(call handoff_partition_rules,$(run),$(call level,$(run)))))

# The top with its partitions' layouts
$(HANDOFF)/ctr_pool/ctr_pool.gds: scripts/handoff/merge_gds.py $(handoff_stamps)
	@mkdir -p $(@D) $(HANDOFF_WORK)/ctr_pool-$(REV)
	$${PYTHON_EXE:?names the Python with the klayout module} scripts/handoff/merge_gds.py $@ \
	  ctr_pool=build/ctr_pool-$(REV)/6_final.gds ctr_bank=build/ctr_bank/6_final.gds \
	  ctr_index=build/ctr_index-$(REV)/6_final.gds $(call handoff_session,$(HANDOFF_WORK)/ctr_pool-$(REV)/merge_gds.log)
	@tail -4 $(HANDOFF_WORK)/ctr_pool-$(REV)/merge_gds.log

# Checks and manifest, written anew on every run for the commit
$(HANDOFF)/manifest.txt: scripts/handoff/manifest.py $(foreach level,$(LEVELS),$(call handoff_files,$(level))) FORCE
	$${PYTHON_EXE:?names the Python with the klayout module} scripts/handoff/manifest.py $(HANDOFF) $(REV) \
	  $(foreach run,$(HANDOFF_RUNS),$(call level,$(run))=$(run))

# Timing read back from the hand-off's files alone, against the sign-off figures on record,
# and once more on a bad input that must fail
.PHONY: handoff-readback
handoff-readback:
	bash scripts/handoff/readback.sh $(REV)
	bash scripts/handoff/readback.sh $(REV) --bad
