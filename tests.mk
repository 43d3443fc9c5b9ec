# tests: the model, the fused unit, the bench, sign-off of function and constraints, and the flow

SIGNOFF_FUNCTION := lock,design,bench
FMA_RANDOM ?= 200000

.PHONY: test test-model test-fma bench signoff-function signoff-early ci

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

test: test-model test-fma

# the whole landing check: own tests, sign-off of function, the flow at full size as far as it goes, early sign-off and the floorplan check
ci: test signoff-function tile views-tile top signoff-early
