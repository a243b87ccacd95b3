# ============================================================================
# test.mk : the test command that CI runs
# ============================================================================

.PHONY: test

test:
	mkdir -p $(BUILD)/ci-top
	bash checks/ci_steps.sh

# Test vectors from the reference model
.PHONY: cases

cases:
	python3 tests/cases/gen_cases.py
