# sign-off of the ECO block
ECO_HANDOFF ?= $(ECO_BUILD)/handoff
ECO_CHECKS_DIR = $(ECO_BUILD)/checks
ECO_NETLIST = $(ECO_CHECKS_DIR)/netlist/smg_eco.v
ECO_SIGNOFF_STEPS := signoff scan scan_bad xcheck xcheck_bad targets targets_bad release release_bad abstract abstract_bad \
  abstract_equal abstract_equal_bad model model_bad macro_power macro_power_bad
ECO_INSTANCE_POWER = build/signoff/smg_eco/power/instances.tsv

ECO_FINAL_CHECK = env FLOORPLAN_DB=$(FLOORPLAN_DB) FINAL_DB=$(ECO_BUILD)/final.odb FINAL_NETLIST=$(ECO_NETLIST) \
  $(OPENROAD) flow/check_targets.tcl

.PHONY: signoff-eco

# The netlist is checked under a name of its own, since the scan and four-state benches work in a folder
# named after it, beside the release's.
signoff-eco: SIGNOFF_CHECKS_DIR = $(ECO_CHECKS_DIR)
signoff-eco: eco-finish eco-handoff eco-design
	@rm -rf $(ECO_CHECKS_DIR) && mkdir -p $(ECO_CHECKS_DIR)/netlist
	@cp $(ECO_BUILD)/final.v $(ECO_NETLIST)
	@$(signoff_step); \
	start=$$(date +%s); \
	step signoff signoff run signoff/smg_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) & \
	step scan tests/scan/run.sh $(ECO_NETLIST) $(ECO_BUILD)/reports/scan_chains.txt $(ECO_BUILD)/reports/scan_chains.order; \
	step scan_bad sh tests/scan/chain_ends_bad.sh $(ECO_NETLIST) $(ECO_BUILD)/reports/scan_chains.txt $(ECO_CHECKS_DIR)/scan_bad; \
	step xcheck tests/xcheck/run.sh $(ECO_NETLIST); \
	step xcheck_bad fails "^xcheck FAIL" tests/xcheck/run.sh $(ECO_NETLIST) +skip_reset; \
	step targets $(ECO_FINAL_CHECK); \
	step targets_bad sh tests/check_final_bad.sh $(FLOORPLAN_DB) $(ECO_BUILD)/final.odb $(ECO_NETLIST) $(ECO_CHECKS_DIR)/final_bad; \
	step release tclsh flow/check_release.tcl $(ECO_BUILD)/synth/smg.v $(ECO_NETLIST) $(ECO_HANDOFF)/smg.lef; \
	step release_bad sh tests/check_release_bad.sh $(ECO_CHECKS_DIR)/release_bad; \
	step abstract env WORK=$(ECO_CHECKS_DIR)/abstract HANDOFF_DB=$(ECO_BUILD)/final.odb LEF=$(ECO_HANDOFF)/smg.lef \
	  NETLIST=$(ECO_HANDOFF)/smg.v $(OPENROAD) tests/handoff/check_abstract.tcl; \
	step abstract_bad sh tests/handoff/check_abstract_bad.sh $(ECO_BUILD)/final.odb $(ECO_HANDOFF)/smg.lef $(ECO_HANDOFF)/smg.v \
	  $(ECO_CHECKS_DIR)/abstract_bad; \
	step abstract_equal python3 tests/eco/abstract_equal.py $(HANDOFF)/smg.lef $(ECO_HANDOFF)/smg.lef; \
	step abstract_equal_bad sh tests/eco/abstract_equal_bad.sh $(HANDOFF)/smg.lef $(ECO_HANDOFF)/smg.lef \
	  $(ECO_CHECKS_DIR)/abstract_equal_bad; \
	step model env BUILD_DIR=$(ECO_BUILD) sh tests/handoff/model.sh $(ECO_BUILD)/final.odb $(ECO_HANDOFF) $(ECO_CHECKS_DIR)/model; \
	step model_bad env BUILD_DIR=$(ECO_BUILD) sh tests/handoff/model_bad.sh $(ECO_BUILD)/final.odb $(ECO_HANDOFF) $(ECO_CHECKS_DIR)/model_bad; \
	wait; \
	step macro_power tclsh flow/check_macro_power.tcl $(ECO_INSTANCE_POWER) signoff/smg_eco.toml; \
	step macro_power_bad sh tests/check_macro_power_bad.sh $(ECO_INSTANCE_POWER) $(ECO_CHECKS_DIR)/macro_power_bad; \
	echo; echo "signoff: last lines of the command's output, all of it in $(ECO_CHECKS_DIR)/signoff.log"; \
	tail -40 $(ECO_CHECKS_DIR)/signoff.log 2>/dev/null || echo "signoff: the command left no output"; \
	for name in $(filter-out signoff,$(ECO_SIGNOFF_STEPS)); do \
	  echo; echo "signoff: output of $$name"; \
	  cat $(ECO_CHECKS_DIR)/$$name.log 2>/dev/null || echo "signoff: $$name left no output"; \
	done; \
	$(call signoff_summary,$(ECO_SIGNOFF_STEPS),smg_eco)
