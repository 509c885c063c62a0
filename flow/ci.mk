CI_JOBS ?= 4

# Every step runs even after a failure, so that one landing shows all of them, and the count decides.
ci:
	@passed=0; failed=0; \
	step() { echo "ci: $$*"; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: FAILED $$*"; fi; }; \
	step signoff run signoff/smg.toml -j $(CI_JOBS) --only lock,design,bench; \
	step $(MAKE) test; \
	step $(MAKE) ci-flow; \
	step signoff run signoff/smg.toml -j $(CI_JOBS) --early build/smg/place_global.odb; \
	step $(MAKE) check-targets; \
	step sh tests/check_targets_bad.sh; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

TARGETS_FLOORPLAN ?= build/smg/floorplan.odb
TARGETS_PLACED ?= build/smg/place_global.odb

check-targets:
	FLOORPLAN_DB=$(TARGETS_FLOORPLAN) PLACED_DB=$(TARGETS_PLACED) openroad -no_init -no_splash -exit -threads $(CI_JOBS) flow/check_targets.tcl

.PHONY: ci check-targets
