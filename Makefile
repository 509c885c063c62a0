SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/smg.mk
include flow/ci.mk
include flow/signoff.mk

BUILD := build/$(DESIGN)
BUILD_DIR := $(BUILD)
STAMPS := $(BUILD)/stamps
export BUILD_DIR

OPENROAD := openroad -no_init -no_splash -exit
COMMON_SCRIPTS := flow/setup.tcl flow/load.tcl

.PHONY: all synth floorplan place_global place cts route_global route eco finish ci-flow check-release clean FORCE
all: finish
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan.odb
place_global: $(BUILD)/place_global.odb
place: $(BUILD)/place.odb $(BUILD)/reports/place.png
cts: $(BUILD)/cts.odb
route_global: $(BUILD)/route_global.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/reports/final.png
FORCE:

SDC_FILES := $(SDC_FUNC) constraints/clocks.sdc

# A stage reruns when the content of its inputs or settings changes. Each stamp holds a digest of both and
# is rewritten only when the digest differs, so its date moves only then.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): log in $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/logs/$(1).log 2>&1; then tail -40 $(BUILD)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(BUILD)/logs/$(1).seconds; \
	echo "$(1): done in $$(cat $(BUILD)/logs/$(1).seconds | cut -d' ' -f2) s"
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) flow/setup.tcl flow/synth.tcl
SYNTH_SETTINGS := LANES=$(LANES) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_VT=$(SYNTH_VT) FLOW_HOME=$(FLOW_HOME)

$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(call digest,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) $$(yosys -V))

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sha
	@rm -rf $(BUILD)/synth/tmp && mkdir -p $(BUILD)/synth/tmp
	$(call run_stage,synth,env SYNTH_DIR=$(BUILD)/synth TMPDIR=$(abspath $(BUILD)/synth/tmp) yosys -c flow/synth.tcl)
	@cat $(BUILD)/synth/stat.txt

# The memory-release check of the netlist has a stamp of its own, so that a change to the check reruns
# the check and not the synthesis. Later stages wait for it without depending on its date.
CHECK_RELEASE_INPUTS := flow/check_release.tcl $(BUILD)/synth/$(DESIGN).v

$(STAMPS)/check_release.sha: $(CHECK_RELEASE_INPUTS) FORCE
	$(call digest,$(CHECK_RELEASE_INPUTS),)

$(BUILD)/reports/check_release.txt: $(STAMPS)/check_release.sha
	@mkdir -p $(@D)
	@if tclsh flow/check_release.tcl $(BUILD)/synth/$(DESIGN).v > $@.part; then cat $@.part; mv $@.part $@; \
	  else cat $@.part; rm -f $@.part; exit 1; fi

check-release: $(BUILD)/synth/$(DESIGN).v
	tclsh flow/check_release.tcl $<

# floorplan, pins, macros, taps, power grid and scan swap
FLOORPLAN_INPUTS := $(COMMON_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
  $(BUILD)/synth/$(DESIGN).v $(BUILD)/synth/reset_sync.txt $(SDC_FILES)
FLOORPLAN_SETTINGS := CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) \
  CORE_GRID=$(CORE_GRID) MACRO_HALO=$(MACRO_HALO) VALIDITY_CHANNEL=$(VALIDITY_CHANNEL) \
  VALIDITY_ROW_GAP=$(VALIDITY_ROW_GAP) CHANNEL_DENSITY=$(CHANNEL_DENSITY) MIN_ROW_WIDTH=$(MIN_ROW_WIDTH) \
  TAP_DISTANCE=$(TAP_DISTANCE) PIXEL_PIN_CENTER=$(PIXEL_PIN_CENTER) M7_STRAP_EVERY=$(M7_STRAP_EVERY)

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS) $$(openroad -version))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha | $(BUILD)/reports/check_release.txt
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/reports/floorplan.txt

# global placement and scan stitching
PLACE_GLOBAL_INPUTS := $(COMMON_SCRIPTS) flow/place_global.tcl flow/scan.tcl $(BUILD)/floorplan.odb $(SDC_FILES)
PLACE_SETTINGS := PLACE_DENSITY=$(PLACE_DENSITY) PLACE_PAD=$(PLACE_PAD) SCAN_CHAINS=$(SCAN_CHAINS) \
  SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) RING_CLOCK=$(RING_CLOCK) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT)

$(STAMPS)/place_global.sha: $(PLACE_GLOBAL_INPUTS) FORCE
	$(call digest,$(PLACE_GLOBAL_INPUTS),$(PLACE_SETTINGS) $(THREADS) $$(openroad -version))

$(BUILD)/place_global.odb: $(STAMPS)/place_global.sha
	$(call run_stage,place_global,$(OPENROAD) flow/place_global.tcl)
	@cat $(BUILD)/reports/scan_chains.txt

# The check of the placed design has a stamp of its own, like the release check, and placement waits for it.
CHECK_PLACE_GLOBAL_INPUTS := $(COMMON_SCRIPTS) flow/check.tcl $(BUILD)/place_global.odb $(SDC_FILES)

$(STAMPS)/check_place_global.sha: $(CHECK_PLACE_GLOBAL_INPUTS) FORCE
	$(call digest,$(CHECK_PLACE_GLOBAL_INPUTS),$$(openroad -version))

$(BUILD)/reports/check_place_global.done: $(STAMPS)/check_place_global.sha
	$(call run_stage,check_place_global,env CHECK_STAGE=place_global $(OPENROAD) flow/check.tcl)
	@cat $(BUILD)/reports/check_place_global.txt
	@touch $@

# repair and detailed placement
PLACE_INPUTS := $(COMMON_SCRIPTS) flow/place.tcl $(BUILD)/place_global.odb $(SDC_FILES)

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(call digest,$(PLACE_INPUTS),$(PLACE_SETTINGS) $(THREADS) $$(openroad -version))

$(BUILD)/place.odb: $(STAMPS)/place.sha | $(BUILD)/reports/check_place_global.done
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/reports/place_summary.txt

IMAGE_INPUTS := $(COMMON_SCRIPTS) flow/image.tcl flow/image_view.tcl $(BUILD)/place.odb

$(STAMPS)/place_image.sha: $(IMAGE_INPUTS) FORCE
	$(call digest,$(IMAGE_INPUTS),$$(openroad -version))

$(BUILD)/reports/place.png: $(STAMPS)/place_image.sha
	$(call run_stage,place_image,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place $(OPENROAD) flow/image.tcl)

FINAL_IMAGE_INPUTS := $(COMMON_SCRIPTS) flow/image.tcl flow/image_view.tcl $(BUILD)/final.odb

$(STAMPS)/final_image.sha: $(FINAL_IMAGE_INPUTS) FORCE
	$(call digest,$(FINAL_IMAGE_INPUTS),$$(openroad -version))

$(BUILD)/reports/final.png: $(STAMPS)/final_image.sha
	$(call run_stage,final_image,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final $(OPENROAD) flow/image.tcl)

# clock tree and repair at both corners
CTS_INPUTS := $(COMMON_SCRIPTS) flow/cts.tcl flow/scan.tcl flow/skid_clock.tcl $(BUILD)/place.odb $(SDC_FILES)
CTS_SETTINGS := CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS=$(CTS_BUFFERS) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
  CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
  HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) SKID_CLOCK_TOLERANCE=$(SKID_CLOCK_TOLERANCE) SKID_CLOCK_LEAD=$(SKID_CLOCK_LEAD) SKID_CLOCK_BUFFERS='$(SKID_CLOCK_BUFFERS)'

$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	$(call digest,$(CTS_INPUTS),$(CTS_SETTINGS) $(PLACE_SETTINGS) $(THREADS) $$(openroad -version))

$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/reports/cts_summary.txt $(BUILD)/reports/scan_chains_final.txt

# global route and repair on its parasitics
ROUTE_GLOBAL_INPUTS := $(COMMON_SCRIPTS) flow/route_global.tcl $(BUILD)/cts.odb $(SDC_FILES)

$(STAMPS)/route_global.sha: $(ROUTE_GLOBAL_INPUTS) FORCE
	$(call digest,$(ROUTE_GLOBAL_INPUTS),$(CTS_SETTINGS) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) $(PLACE_SETTINGS) $(THREADS) $$(openroad -version))

$(BUILD)/route_global.odb: $(STAMPS)/route_global.sha
	$(call run_stage,route_global,$(OPENROAD) flow/route_global.tcl)
	@cat $(BUILD)/reports/route_global_summary.txt

# detailed route
ROUTE_INPUTS := $(COMMON_SCRIPTS) flow/route.tcl $(BUILD)/route_global.odb $(SDC_FILES)
ROUTE_SETTINGS := ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call digest,$(ROUTE_INPUTS),$(ROUTE_SETTINGS) $(PLACE_SETTINGS) $(THREADS) $$(openroad -version))

$(BUILD)/route.odb: $(STAMPS)/route.sha
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)
	@cat $(BUILD)/reports/route_summary.txt

# timing repair on the extracted routed block, and a detailed route of the nets that it changed
ECO_INPUTS := $(COMMON_SCRIPTS) flow/eco.sh flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_close.tcl \
  $(BUILD)/route.odb $(SDC_FILES)
ECO_SETTINGS := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_THRESHOLD_MARGIN=$(ECO_THRESHOLD_MARGIN) ECO_THRESHOLD_ROUNDS=$(ECO_THRESHOLD_ROUNDS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(STAMPS)/eco.sha: $(ECO_INPUTS) FORCE
	$(call digest,$(ECO_INPUTS),$(ECO_SETTINGS) $(PLACE_SETTINGS) $(THREADS) $$(openroad -version))

$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,eco,flow/eco.sh)
	@cat $(BUILD)/reports/eco_summary.txt

# fill, netlist, extracted timing and stream-out
FINISH_INPUTS := $(COMMON_SCRIPTS) flow/finish.tcl $(BUILD)/eco.odb $(SDC_FILES)

$(STAMPS)/finish.sha: $(FINISH_INPUTS) FORCE
	$(call digest,$(FINISH_INPUTS),$(THREADS) $$(openroad -version))

$(BUILD)/final.odb: $(STAMPS)/finish.sha
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)
	@cat $(BUILD)/reports/final_summary.txt

# The platform's KLayout technology names its LEF files relative to ORFS, so a copy with full paths is
# written first. The fakerams have no layout, so their cells stay empty in the stream. KLayout takes the
# format from the file's extension, so the partial stream ends in .gds.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(BUILD))
	$(call run_stage,gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(BUILD)/final.part.gds \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	mv $(BUILD)/final.part.gds $@

# hold-fix cells of the final database by the stage that added them and the class of path that they fix
.PHONY: hold-counts
hold-counts: $(BUILD)/final.odb
	env HOLD_REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/hold_count.tcl

# continuous integration through global placement
ci-flow: $(BUILD)/reports/check_place_global.done $(BUILD)/reports/check_release.txt

clean:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/final.*

include flow/handoff.mk

