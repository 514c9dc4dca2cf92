# Landing checks: the README's test command is `make test`

SIGNOFF_CORES ?= 8
.PHONY: test test-model test-checks test-bench test-mutants

test: test-model test-checks test-bench test-mutants ci-flow

test-model:
	python3 model/test_model.py
	python3 model/table_search.py

# The own layout check on its case, which must give exactly its three markers
test-checks:
	$(or $(PYTHON_EXE),python3) scripts/wide_space.py --self-test

test-bench:
	signoff run signoff/grazer_prach.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/test_grazer_prach
	signoff run signoff/prach_tile.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/test_prach_tile

test-mutants:
	signoff run signoff/grazer_prach.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/test_grazer_prach_mutants
