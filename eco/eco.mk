# session skip control, as an ECO on the routed release database
ECO_BUILD := build/$(DESIGN)_eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SYNTH := $(ECO_BUILD)/synth

# ECO_FROM may name another folder that holds the release's results, for example the real path of its
# build folder, and make then takes them as they are, without their stages. Stamps name that folder as
# release, so either path gives the same digests.
ECO_FROM ?= $(BUILD)

.PHONY: eco-tree eco-synth eco-insert eco-repair eco-stage eco-finish eco-handoff
eco-tree: $(ECO_BUILD)/tree.txt
eco-synth: $(ECO_SYNTH)/$(DESIGN).v $(ECO_BUILD)/reports/check_release.txt
eco-insert: $(ECO_BUILD)/insert.odb
eco-repair: $(ECO_BUILD)/repair.odb
eco-stage: $(ECO_BUILD)/eco.odb
eco-finish: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/final.png

define eco_digest
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  $(ECO_FROM)/|  release/|'; printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "$(1): log in $(ECO_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1; then tail -40 $(ECO_BUILD)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(ECO_BUILD)/logs/$(1).seconds; \
	echo "$(1): done in $$(cut -d' ' -f2 $(ECO_BUILD)/logs/$(1).seconds) s"
endef

# tree copy
# The copy holds the committed files as they stand in the checkout, with every patch of eco/ applied,
# the RTL patch first and the others in name order. A patch that needs fuzz to apply fails.
ECO_PATCHES := eco/rtl.patch $(sort $(filter-out eco/rtl.patch,$(wildcard eco/*.patch)))
ECO_TREE_FILES := $(shell git ls-files)

$(ECO_STAMPS)/tree.sha: $(ECO_TREE_FILES) $(ECO_PATCHES) FORCE
	$(if $(ECO_TREE_FILES),,$(error eco-tree: git lists no committed files))
	$(call eco_digest,$(ECO_TREE_FILES) $(ECO_PATCHES),$$(patch --version | head -1))

$(ECO_BUILD)/tree.txt: $(ECO_STAMPS)/tree.sha
	@rm -rf $(ECO_TREE) $(ECO_TREE).part && mkdir -p $(ECO_TREE).part
	@git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE).part
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-tree: $$patch"; \
	  if ! patch -d $(ECO_TREE).part -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$patch; then \
	    echo "eco-tree: $$patch does not apply"; rm -rf $(ECO_TREE).part; exit 1; \
	  fi; \
	done
	@mv $(ECO_TREE).part $(ECO_TREE)
	@printf '%s\n' $(ECO_PATCHES) > $@

# synthesis of the patched RTL, with the release's script and settings
ECO_RTL_FILES = $$(LC_ALL=C ls $(ECO_TREE)/rtl/*.sv)

$(ECO_STAMPS)/synth.sha: $(ECO_BUILD)/tree.txt flow/setup.tcl flow/synth.tcl FORCE
	$(call eco_digest,$(ECO_TREE)/rtl/*.sv flow/setup.tcl flow/synth.tcl,$(SYNTH_SETTINGS) $$(yosys -V))

$(ECO_SYNTH)/$(DESIGN).v: $(ECO_STAMPS)/synth.sha
	@rm -rf $(ECO_SYNTH)/tmp && mkdir -p $(ECO_SYNTH)/tmp
	$(call eco_stage,synth,env RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH) \
	  TMPDIR=$(abspath $(ECO_SYNTH)/tmp) yosys -c flow/synth.tcl)
	@cat $(ECO_SYNTH)/stat.txt

ECO_CHECK_RELEASE_INPUTS := flow/check_release.tcl $(ECO_SYNTH)/$(DESIGN).v

$(ECO_STAMPS)/check_release.sha: $(ECO_CHECK_RELEASE_INPUTS) FORCE
	$(call eco_digest,$(ECO_CHECK_RELEASE_INPUTS),)

$(ECO_BUILD)/reports/check_release.txt: $(ECO_STAMPS)/check_release.sha
	@mkdir -p $(@D)
	@if tclsh flow/check_release.tcl $(ECO_SYNTH)/$(DESIGN).v > $@.part; then cat $@.part; mv $@.part $@; \
	  else cat $@.part; rm -f $@.part; exit 1; fi

# patch of the release database
# The cones of the new and changed registers are copied in from the patched synthesis, the new cells
# placed with every cell of the release locked, and the changed nets routed.
ECO_CHANGED_REGISTERS ?= u_damage.session_listed*
ECO_INSERT_INPUTS := $(COMMON_SCRIPTS) flow/scan.tcl eco/common.tcl eco/cones.tcl eco/insert.tcl $(ECO_FROM)/final.odb \
  $(ECO_FROM)/synth/$(DESIGN).v $(ECO_FROM)/reports/scan_chains.txt $(ECO_FROM)/reports/scan_chains.order $(ECO_SYNTH)/$(DESIGN).v
ECO_INSERT_SETTINGS := ECO_CHANGED_REGISTERS='$(ECO_CHANGED_REGISTERS)' PLACE_PAD=$(PLACE_PAD) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(ECO_STAMPS)/insert.sha: $(ECO_INSERT_INPUTS) FORCE | $(ECO_BUILD)/reports/check_release.txt
	$(call eco_digest,$(ECO_INSERT_INPUTS),$(ECO_INSERT_SETTINGS) $(THREADS) $$(openroad -version))

$(ECO_BUILD)/insert.odb: $(ECO_STAMPS)/insert.sha
	$(call eco_stage,insert,env BUILD_DIR=$(ECO_BUILD) ECO_START_DB=$(ECO_FROM)/final.odb \
	  ECO_RELEASE_NETLIST=$(ECO_FROM)/synth/$(DESIGN).v ECO_NETLIST=$(ECO_SYNTH)/$(DESIGN).v \
	  ECO_START_CHAINS=$(ECO_FROM)/reports/scan_chains.txt $(ECO_INSERT_SETTINGS) $(OPENROAD) eco/insert.tcl)
	@cat $(ECO_BUILD)/reports/eco_insert_summary.txt

# timing repair on the extracted patched block and a route of the nets that it changed, as the release's
# ECO stage does
ECO_REPAIR_INPUTS := $(COMMON_SCRIPTS) eco/common.tcl eco/repair.tcl $(ECO_BUILD)/insert.odb $(SDC_FILES)

$(ECO_STAMPS)/repair.sha: $(ECO_REPAIR_INPUTS) FORCE
	$(call eco_digest,$(ECO_REPAIR_INPUTS),$(ECO_SETTINGS) $(PLACE_SETTINGS) $(THREADS) $$(openroad -version))

$(ECO_BUILD)/repair.odb: $(ECO_STAMPS)/repair.sha
	$(call eco_stage,repair,env BUILD_DIR=$(ECO_BUILD) $(OPENROAD) eco/repair.tcl)
	@cat $(ECO_BUILD)/reports/eco_repair_summary.txt

# change of threshold on the extracted routed block, and the release's fill put back
ECO_THRESHOLD_INPUTS := $(COMMON_SCRIPTS) eco/common.tcl eco/threshold.tcl $(ECO_BUILD)/repair.odb $(SDC_FILES)

$(ECO_STAMPS)/eco.sha: $(ECO_THRESHOLD_INPUTS) FORCE
	$(call eco_digest,$(ECO_THRESHOLD_INPUTS),ECO_THRESHOLD_MARGIN=$(ECO_THRESHOLD_MARGIN) $(THREADS) $$(openroad -version))

$(ECO_BUILD)/eco.odb: $(ECO_STAMPS)/eco.sha
	$(call eco_stage,eco,env BUILD_DIR=$(ECO_BUILD) $(OPENROAD) eco/threshold.tcl)
	@cat $(ECO_BUILD)/reports/eco_summary.txt

# fill, netlist, extracted timing and stream-out, by the release's scripts
ECO_FINISH_INPUTS := $(COMMON_SCRIPTS) flow/finish.tcl $(ECO_BUILD)/eco.odb $(SDC_FILES)

$(ECO_STAMPS)/finish.sha: $(ECO_FINISH_INPUTS) FORCE
	$(call eco_digest,$(ECO_FINISH_INPUTS),$(THREADS) $$(openroad -version))

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/finish.sha
	$(call eco_stage,finish,env BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/finish.tcl)
	@cat $(ECO_BUILD)/reports/final_summary.txt

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(ECO_BUILD))
	$(call eco_stage,gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO_BUILD)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(ECO_BUILD)/final.part.gds \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	mv $(ECO_BUILD)/final.part.gds $@

ECO_IMAGE_INPUTS := $(COMMON_SCRIPTS) flow/image.tcl flow/image_view.tcl $(ECO_BUILD)/final.odb

$(ECO_STAMPS)/final_image.sha: $(ECO_IMAGE_INPUTS) FORCE
	$(call eco_digest,$(ECO_IMAGE_INPUTS),$$(openroad -version))

$(ECO_BUILD)/reports/final.png: $(ECO_STAMPS)/final_image.sha
	$(call eco_stage,final_image,env QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_BUILD) IMAGE_STAGE=final \
	  $(OPENROAD) flow/image.tcl)

# hand-off views of the patched block, made as the release's are
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_HANDOFF_DB := $(ECO_BUILD)/final.odb
ECO_HANDOFF_VIEWS := $(patsubst $(HANDOFF)/%,$(ECO_HANDOFF)/%,$(HANDOFF_VIEWS))

handoff: eco-handoff
eco-handoff: $(ECO_HANDOFF_VIEWS) $(ECO_BUILD)/reports/abstract_compare.txt
.PRECIOUS: $(ECO_STAMPS)/handoff_sdc_%.sha $(ECO_STAMPS)/timing_model_%.sha

$(ECO_HANDOFF)/smg.gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; fi

ECO_HANDOFF_INPUTS := $(ECO_HANDOFF_DB) $(COMMON_SCRIPTS) flow/handoff.tcl
$(ECO_STAMPS)/handoff.sha: $(ECO_HANDOFF_INPUTS) FORCE
	$(call eco_digest,$(ECO_HANDOFF_INPUTS),THREADS=$(THREADS))

$(ECO_HANDOFF)/smg.lef $(ECO_HANDOFF)/smg.v $(ECO_HANDOFF)/smg_physical.v $(ECO_HANDOFF)/smg.spef &: $(ECO_STAMPS)/handoff.sha
	$(call eco_stage,handoff,env BUILD_DIR=$(ECO_BUILD) HANDOFF_DB=$(ECO_HANDOFF_DB) $(OPENROAD) flow/handoff.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/smg_$(corner).spef): $(ECO_HANDOFF)/smg.spef
	ln -sf smg.spef $@

ECO_HANDOFF_SDC_INPUTS = constraints/$*.sdc constraints/clocks.sdc $(ECO_HANDOFF_DB) $(COMMON_SCRIPTS) flow/handoff_sdc.tcl
$(ECO_STAMPS)/handoff_sdc_%.sha: constraints/%.sdc constraints/clocks.sdc $(ECO_HANDOFF_DB) $(COMMON_SCRIPTS) flow/handoff_sdc.tcl FORCE
	$(call eco_digest,$(ECO_HANDOFF_SDC_INPUTS),THREADS=$(THREADS))

$(ECO_HANDOFF)/smg_%.sdc: $(ECO_STAMPS)/handoff_sdc_%.sha $(ECO_HANDOFF)/smg.spef
	$(call eco_stage,handoff_sdc_$*,env BUILD_DIR=$(ECO_BUILD) HANDOFF_MODE=$* HANDOFF_DB=$(ECO_HANDOFF_DB) \
	  $(OPENROAD) flow/handoff_sdc.tcl)

# timing models, one corner a session
ECO_HANDOFF_MODEL_INPUTS = $(ECO_HANDOFF_DB) $(COMMON_SCRIPTS) flow/timing_model.tcl
$(ECO_STAMPS)/timing_model_%.sha: $(ECO_HANDOFF_DB) $(COMMON_SCRIPTS) flow/timing_model.tcl FORCE
	$(call eco_digest,$(ECO_HANDOFF_MODEL_INPUTS),HANDOFF_CORNER=$* THREADS=$(THREADS))

ECO_HANDOFF_MAX_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/smg_$(corner).lib)
ECO_HANDOFF_MIN_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/smg_$(corner)_min.lib)

$(ECO_HANDOFF_MAX_LIBS): $(ECO_HANDOFF)/smg_%.lib: $(ECO_STAMPS)/timing_model_%.sha $(ECO_HANDOFF)/smg_%.spef $(ECO_HANDOFF)/smg_func.sdc
	$(call eco_stage,timing_model_$*,env BUILD_DIR=$(ECO_BUILD) HANDOFF_CORNER=$* HANDOFF_DB=$(ECO_HANDOFF_DB) \
	  $(OPENROAD) flow/timing_model.tcl)

$(ECO_HANDOFF_MIN_LIBS): $(ECO_HANDOFF)/smg_%_min.lib: $(ECO_HANDOFF)/smg_%.lib
	@if [ ! -f $@ ]; then echo "eco-handoff: the session of $< wrote no $@"; rm -f $<; exit 1; fi

# The patch keeps the block's ports and its routing obstructions, so its abstract must give the chip the
# release's pins and obstructions exactly.
ECO_ABSTRACT_INPUTS := tests/eco/abstract_equal.py $(ECO_FROM)/handoff/smg.lef $(ECO_HANDOFF)/smg.lef

$(ECO_STAMPS)/abstract_compare.sha: $(ECO_ABSTRACT_INPUTS) FORCE
	$(call eco_digest,$(ECO_ABSTRACT_INPUTS),)

$(ECO_BUILD)/reports/abstract_compare.txt: $(ECO_STAMPS)/abstract_compare.sha
	@mkdir -p $(@D)
	@if python3 tests/eco/abstract_equal.py $(ECO_FROM)/handoff/smg.lef $(ECO_HANDOFF)/smg.lef > $@.part; then cat $@.part; mv $@.part $@; \
	  else cat $@.part; rm -f $@.part; exit 1; fi
