# Checks run at every landing (.ci/run calls make ci)

CI_OUT := build/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_ROUTED := constrained,sdc,exceptions,macros,grid,routing,slack

# Two steps run side by side at four threads each, so the routers are held
# to the same count as every other stage. Each step is a make call of its
# own because flow/tile.mk looks for the routed tile when it is read.
CI_MAKE = $(MAKE) --no-print-directory TILE_ROUTE_THREADS=$(THREADS) ROUTE_THREADS=$(THREADS)
ci_step = @start=$$(date +%s); $(CI_MAKE) $(1) || exit 1; echo "ci: $(1) took $$(( $$(date +%s) - start )) s"

.PHONY: ci ci-model ci-function ci-layout ci-tile ci-top-grid ci-top ci-placed \
    $(foreach level,$(LEVELS),ci-function-$(level) ci-routed-$(level) ci-equiv-$(level))

# Independent steps go on after a failure, and each step's lines are printed
# together when it ends.
ci:
	$(CI_MAKE) -j 2 -k --output-sync=target ci-function ci-layout
	@echo "CI PASS"

# Reference model, the generated cases and the proofs of formal/
ci-model:
	python3 -m pytest -q tests/test_model.py
	python3 tests/gen_cases.py --check
	$(CI_MAKE) proofs

# The function checks and the layout steps form two chains, one for each
# of the two slots. The top's mutants take longest, so its function run
# follows the tile's at once. The top's configuration includes the bump feed
# points that its grid stage writes, so that run also waits for the grid.
ci-function: ci-function-acq_top
ci-function-acq_tile: ci-model
ci-function-acq_top: ci-function-acq_tile ci-top-grid

ci-layout: ci-placed
ci-top-grid: ci-tile
ci-equiv-acq_tile: ci-top-grid
ci-routed-acq_tile: ci-equiv-acq_tile
ci-top: ci-routed-acq_tile
ci-equiv-acq_top: ci-top
ci-routed-acq_top: ci-equiv-acq_top
ci-placed: ci-routed-acq_top

# Function checks of the RTL and the bench
$(foreach level,$(LEVELS),ci-function-$(level)): ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/$*.function

# Both levels at full size through detailed routing
# The tile goes to GDS and its routed views, which the top reads.
ci-tile:
	$(call ci_step,acq_tile-place)
	$(call ci_step,acq_tile-early)
	$(call ci_step,acq_tile-final)
	$(call ci_step,acq_tile-views)

ci-top-grid:
	$(call ci_step,build/acq_top/5_pdn.def)

ci-top:
	$(call ci_step,acq_top-place)
	$(call ci_step,acq_top-early)
	$(call ci_step,build/acq_top/final.def)

# The routed netlist against the RTL
# flow/equiv.mk takes final.v only while it is newer than the placement,
# so a stale netlist fails here instead of being compared.
$(foreach level,$(LEVELS),ci-equiv-$(level)): ci-equiv-%:
	@test "$(EQUIV_NETLIST_$*)" = build/$*/final.v \
	    || { echo "FAIL: $* equivalence would read $(EQUIV_NETLIST_$*), not build/$*/final.v"; exit 1; }
	$(call ci_step,$*-equiv)

# Routed layout of each level: constraints, macros, supplies, routes and
# slack, with the open items of signoff/pending
$(foreach level,$(LEVELS),ci-routed-$(level)): ci-routed-%:
	signoff run signoff/$*.toml --only $(CI_ROUTED) -j $(THREADS) --out $(CI_OUT)/$*.routed

# Floorplan and scan targets on the placed and the routed layouts
ci-placed:
	$(call ci_step,check-placed)
	$(call ci_step,check-routed)
