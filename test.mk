# ============================================================================
# test.mk : the test command that CI runs
# ============================================================================

.PHONY: test

test:
	mkdir -p $(BUILD)/ci-top
	bash checks/ci_steps.sh
