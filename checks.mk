# Checks of the model, the vectors and the sign-off command's function and early groups

SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: cases check-cases model-test function-tile function-top early-tile early-top ci

cases:
	python3 model/make_cases.py --out tests/cases

check-cases:
	rm -rf build/cases build/cases.diff
	python3 model/make_cases.py --out build/cases
	test -n "$$(ls build/cases)"
	status=0; for run in build/cases/*/; do name=$$(basename $$run); \
	  diff -r tests/cases/$$name $$run >> build/cases.diff 2>&1 || status=1; done; \
	  test $$status = 0 || { head -20 build/cases.diff; echo "vectors differ from the model"; exit 1; }

model-test:
	python3 -m pytest -q model/test_model.py

function-tile:
	signoff run signoff/xtc_tile.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function_tile

function-top:
	signoff run signoff/xtc_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function_top

early-tile:
	signoff run signoff/xtc_tile.toml --early build/xtc_tile/placed.def --out build/signoff/early_tile

early-top:
	signoff run signoff/xtc_top.toml --early build/xtc_top/placed.def --out build/signoff/early_top

ci:
	python3 .ci/checks.py
