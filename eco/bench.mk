# bench of the patched copy
ECO_ADDED_RUNS := +test=no_skip
ECO_DESIGN_INPUTS := $(ECO_BUILD)/tree.txt eco/design_json.py

.PHONY: eco-design eco-test

eco-design: $(ECO_BUILD)/design.json

# The cases of the added runs are written into the copy by its own reference model, so only their
# generator is a patch.
$(ECO_BUILD)/design.json: $(ECO_DESIGN_INPUTS)
	python3 $(ECO_TREE)/model/smg_model.py --write $(ECO_TREE)/tests/cases --only $(patsubst +test=%,%,$(ECO_ADDED_RUNS))
	python3 eco/design_json.py $(ECO_TREE)/design.json $(ECO_TREE) $@ $(ECO_ADDED_RUNS)

# unit, ring and four-state benches of the copy, the release's cases written again by its model, and the
# cone comparison of the ECO stage
eco-test: $(ECO_BUILD)/design.json
	$(ECO_TREE)/tb/unit/run.sh
	$(ECO_TREE)/tb/ring/run.sh
	$(ECO_TREE)/tests/xcheck/run.sh
	$(ECO_TREE)/tests/eco/cases_unchanged.sh
	@mkdir -p $(ECO_BUILD)/same_function
	@WORK=$(ECO_BUILD)/same_function $(OPENROAD) tests/eco/same_function.tcl > $(ECO_BUILD)/same_function/log 2>&1; \
	status=$$?; grep '^same_function' $(ECO_BUILD)/same_function/log || tail -20 $(ECO_BUILD)/same_function/log; \
	grep -q '^same_function: PASS' $(ECO_BUILD)/same_function/log && exit $$status
