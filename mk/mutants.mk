# Planted faults: every row of tests/mutants.tsv must be caught by its check
.PHONY: mutants
TEST_TARGETS += mutants

mutants:
	python3 scripts/mutants.py run
