SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/smg.mk
include flow/ci.mk

BUILD := build/$(DESIGN)
BUILD_DIR := $(BUILD)
STAMPS := $(BUILD)/stamps
export BUILD_DIR

OPENROAD := openroad -no_init -no_splash -exit
COMMON_SCRIPTS := flow/setup.tcl flow/load.tcl

.PHONY: all synth floorplan place_global place ci-flow check-release clean FORCE
all: place
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan.odb
place_global: $(BUILD)/place_global.odb
place: $(BUILD)/place.odb $(BUILD)/reports/place.png
FORCE:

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

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sha flow/check_release.tcl
	@rm -rf $(BUILD)/synth/tmp && mkdir -p $(BUILD)/synth/tmp
	$(call run_stage,synth,env SYNTH_DIR=$(BUILD)/synth TMPDIR=$(abspath $(BUILD)/synth/tmp) yosys -c flow/synth.tcl)
	@cat $(BUILD)/synth/stat.txt
	tclsh flow/check_release.tcl $@

check-release: $(BUILD)/synth/$(DESIGN).v
	tclsh flow/check_release.tcl $<

# floorplan, pins, macros, taps, power grid and scan swap
FLOORPLAN_INPUTS := $(COMMON_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
  $(BUILD)/synth/$(DESIGN).v $(BUILD)/synth/reset_sync.txt $(SDC_FUNC)
FLOORPLAN_SETTINGS := CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) CORE_GRID=$(CORE_GRID) \
  CORE_MARGIN_ROWS=$(CORE_MARGIN_ROWS) MACRO_HALO=$(MACRO_HALO) VALIDITY_CHANNEL=$(VALIDITY_CHANNEL) \
  VALIDITY_ROW_GAP=$(VALIDITY_ROW_GAP) CHANNEL_DENSITY=$(CHANNEL_DENSITY) MIN_ROW_WIDTH=$(MIN_ROW_WIDTH) \
  TAP_DISTANCE=$(TAP_DISTANCE) PIXEL_PIN_CENTER=$(PIXEL_PIN_CENTER) M7_STRAP_EVERY=$(M7_STRAP_EVERY)

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS) $$(openroad -version))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/reports/floorplan.txt

# global placement and scan stitching
PLACE_GLOBAL_INPUTS := $(COMMON_SCRIPTS) flow/place_global.tcl flow/scan.tcl $(BUILD)/floorplan.odb $(SDC_FUNC)
PLACE_SETTINGS := PLACE_DENSITY=$(PLACE_DENSITY) PLACE_PAD=$(PLACE_PAD) SCAN_CHAINS=$(SCAN_CHAINS) \
  SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) RING_CLOCK=$(RING_CLOCK)

$(STAMPS)/place_global.sha: $(PLACE_GLOBAL_INPUTS) FORCE
	$(call digest,$(PLACE_GLOBAL_INPUTS),$(PLACE_SETTINGS) $(THREADS) $$(openroad -version))

$(BUILD)/place_global.odb: $(STAMPS)/place_global.sha
	$(call run_stage,place_global,$(OPENROAD) flow/place_global.tcl)
	@cat $(BUILD)/reports/scan_chains.txt

# repair and detailed placement
PLACE_INPUTS := $(COMMON_SCRIPTS) flow/place.tcl $(BUILD)/place_global.odb $(SDC_FUNC)

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(call digest,$(PLACE_INPUTS),$(PLACE_SETTINGS) $(THREADS) $$(openroad -version))

$(BUILD)/place.odb: $(STAMPS)/place.sha
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/reports/place_summary.txt

$(BUILD)/reports/place.png: $(BUILD)/place.odb flow/image.tcl
	$(call run_stage,place_image,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place $(OPENROAD) flow/image.tcl)

# continuous integration through global placement
ci-flow: $(BUILD)/place_global.odb check-release
	$(call run_stage,check_place_global,env CHECK_STAGE=place_global $(OPENROAD) flow/check.tcl)
	@cat $(BUILD)/reports/check_place_global.txt

clean:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb
