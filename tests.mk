# tests: the model, the fused unit, the bench, sign-off of function and constraints, and the flow

SIGNOFF_FUNCTION := lock,design,bench
FMA_RANDOM ?= 200000

.PHONY: test test-model test-fma bench signoff-function signoff-early signoff-layout ci

test-model:
	python3 tests/model/test_model.py
	python3 tests/model/test_margin.py

test-fma:
	tests/fma/run.sh $(FMA_RANDOM) 1

bench:
	tests/bench/run_verilator.sh

signoff-function:
	signoff lock
	signoff run signoff/tsu_tile.toml --only $(SIGNOFF_FUNCTION)
	signoff run signoff/tsu_top.toml --only $(SIGNOFF_FUNCTION),mutants

signoff-early: early-tile early-top

# the routed layout of each level against constraints, supplies, routing rules and slack; a miss fails unless
# signoff/pending lists it
SIGNOFF_LAYOUT := constrained,sdc,grid,routing,slack
signoff-layout: build/tile/final.odb build/top/final.odb
	signoff run signoff/tsu_tile.toml --only $(SIGNOFF_LAYOUT) -j $(THREADS) --out build/signoff/layout_tile
	signoff run signoff/tsu_top.toml --only $(SIGNOFF_LAYOUT) -j $(THREADS) --out build/signoff/layout_top

test: test-model test-fma

# the whole landing check: own tests, sign-off of function, the flow at full size through detailed routing at both
# levels, the floorplan check, equivalence of the routed netlists with the RTL, and sign-off of the routed layouts
ci: test signoff-function tile route-tile views-tile top route-top signoff-early
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final
	$(MAKE) --no-print-directory signoff-layout

# every level to GDS, the whole sign-off of each level and the project's own checks, all run even when one
# fails; outside CI
.PHONY: signoff
signoff: handoff
	@status=0; \
	  signoff run signoff/tsu_tile.toml -j $(THREADS) || status=1; \
	  signoff run signoff/tsu_top.toml -j $(THREADS) || status=1; \
	  for check in scan fourstate equiv own-checks; do $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status
