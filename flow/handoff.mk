# hand-off views
# The views are made from the routed database and its stream. In a whole build both come from the finish
# stage. HANDOFF_FROM may name another folder that holds final.odb and final.gds, for example the real
# path of this build folder, and make then takes them as they are, without their stages.
HANDOFF_FROM ?= $(BUILD)
HANDOFF_DB := $(HANDOFF_FROM)/final.odb
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_CHECKS_DIR ?= $(BUILD)/handoff_checks

HANDOFF_VIEWS := $(HANDOFF)/smg.gds $(HANDOFF)/smg.lef $(HANDOFF)/smg.v $(HANDOFF)/smg_physical.v $(HANDOFF)/smg.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/smg_$(corner).spef $(HANDOFF)/smg_$(corner).lib $(HANDOFF)/smg_$(corner)_min.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/smg_$(mode).sdc)

.PHONY: handoff check-handoff
.PRECIOUS: $(STAMPS)/handoff_sdc_%.sha $(STAMPS)/timing_model_%.sha

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/smg.gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; fi

# A view is rebuilt when the content of the database or of its scripts changes, as a stage is.
HANDOFF_INPUTS := $(HANDOFF_DB) $(COMMON_SCRIPTS) flow/handoff.tcl
$(STAMPS)/handoff.sha: $(HANDOFF_INPUTS) FORCE
	$(call digest,$(HANDOFF_INPUTS),THREADS=$(THREADS))

# abstract, netlists and parasitics
$(HANDOFF)/smg.lef $(HANDOFF)/smg.v $(HANDOFF)/smg_physical.v $(HANDOFF)/smg.spef &: $(STAMPS)/handoff.sha
	$(call run_stage,handoff,env HANDOFF_DB=$(HANDOFF_DB) $(OPENROAD) flow/handoff.tcl)

# The kit's extraction rules hold one process corner, so every corner's parasitics are the one extraction.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/smg_$(corner).spef): $(HANDOFF)/smg.spef
	ln -sf smg.spef $@

# integration SDC by mode
HANDOFF_SDC_INPUTS = constraints/$*.sdc constraints/clocks.sdc $(HANDOFF_DB) $(COMMON_SCRIPTS) flow/handoff_sdc.tcl
$(STAMPS)/handoff_sdc_%.sha: constraints/%.sdc constraints/clocks.sdc $(HANDOFF_DB) $(COMMON_SCRIPTS) flow/handoff_sdc.tcl FORCE
	$(call digest,$(HANDOFF_SDC_INPUTS),THREADS=$(THREADS))

$(HANDOFF)/smg_%.sdc: $(STAMPS)/handoff_sdc_%.sha $(HANDOFF)/smg.spef
	$(call run_stage,handoff_sdc_$*,env HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_DB) $(OPENROAD) flow/handoff_sdc.tcl)

# timing models, one corner a session
# Each session writes the max and the min view of its corner. The max view stands for both in make, since
# a pattern rule with two targets had make remake the min views on every call.
HANDOFF_MODEL_INPUTS = $(HANDOFF_DB) $(COMMON_SCRIPTS) flow/timing_model.tcl
$(STAMPS)/timing_model_%.sha: $(HANDOFF_DB) $(COMMON_SCRIPTS) flow/timing_model.tcl FORCE
	$(call digest,$(HANDOFF_MODEL_INPUTS),HANDOFF_CORNER=$* THREADS=$(THREADS))

HANDOFF_MAX_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/smg_$(corner).lib)
HANDOFF_MIN_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/smg_$(corner)_min.lib)

$(HANDOFF_MAX_LIBS): $(HANDOFF)/smg_%.lib: $(STAMPS)/timing_model_%.sha $(HANDOFF)/smg_%.spef $(HANDOFF)/smg_func.sdc
	$(call run_stage,timing_model_$*,env HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) $(OPENROAD) flow/timing_model.tcl)

$(HANDOFF_MIN_LIBS): $(HANDOFF)/smg_%_min.lib: $(HANDOFF)/smg_%.lib
	@if [ ! -f $@ ]; then echo "handoff: the session of $< wrote no $@"; rm -f $<; exit 1; fi

# checks of the views, each given its work folder
handoff_model_check = sh tests/handoff/model.sh $(HANDOFF_DB) $(HANDOFF) $(1)
handoff_model_bad = sh tests/handoff/model_bad.sh $(HANDOFF_DB) $(HANDOFF) $(1)
handoff_abstract_check = env WORK=$(1) HANDOFF_DB=$(HANDOFF_DB) LEF=$(HANDOFF)/smg.lef NETLIST=$(HANDOFF)/smg.v \
  $(OPENROAD) tests/handoff/check_abstract.tcl
handoff_abstract_bad = sh tests/handoff/check_abstract_bad.sh $(HANDOFF_DB) $(HANDOFF)/smg.lef $(HANDOFF)/smg.v $(1)

check-handoff: handoff
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	$(call handoff_abstract_check,$(HANDOFF_CHECKS_DIR)/abstract) | grep '^abstract'
	$(call handoff_abstract_bad,$(HANDOFF_CHECKS_DIR)/abstract_bad)
	$(call handoff_model_check,$(HANDOFF_CHECKS_DIR)/model)
	$(call handoff_model_bad,$(HANDOFF_CHECKS_DIR)/model_bad)
