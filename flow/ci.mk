# Checks run at every landing (.ci/run calls make ci)

CI_OUT := build/ci
CI_FUNCTION := lock,design,bench,mutants

.PHONY: ci ci-model ci-function ci-layout $(foreach level,$(LEVELS),ci-function-$(level))

# The function checks and the layout run side by side, four threads each.
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	@echo "CI PASS"

# Reference model and the generated cases
ci-model:
	python3 -m pytest -q tests/test_model.py
	python3 tests/gen_cases.py --check

ci-function: ci-model $(foreach level,$(LEVELS),ci-function-$(level))

$(foreach level,$(LEVELS),ci-function-$(level)): ci-function-%: ci-model
	signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/$*.function

# Both levels at full size through placement, each netlist against its RTL,
# their constraints and taps, and the floorplan and scan targets
ci-layout:
	$(MAKE) --no-print-directory acq_tile-place
	$(MAKE) --no-print-directory acq_tile-equiv
	$(MAKE) --no-print-directory acq_tile-early
	$(MAKE) --no-print-directory acq_tile-views
	$(MAKE) --no-print-directory acq_top-place
	$(MAKE) --no-print-directory acq_top-equiv
	$(MAKE) --no-print-directory acq_top-early
	$(MAKE) --no-print-directory check-placed
