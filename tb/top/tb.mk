TEST_JOBS ?= 4
TEST_CASES ?=

.PHONY: test-top test-icarus test-long test-coverage

test-top:
	python3 scripts/run_tests.py --set ci --simulator verilator --jobs $(TEST_JOBS) $(TEST_CASES)

test-icarus:
	python3 scripts/run_tests.py --set icarus --simulator icarus --jobs $(TEST_JOBS) $(TEST_CASES)

test-long:
	python3 scripts/run_tests.py --set long --simulator verilator --jobs $(TEST_JOBS) $(TEST_CASES)

test-coverage:
	python3 scripts/run_tests.py --set ci --coverage --jobs $(TEST_JOBS) $(TEST_CASES)

include tb/top/long.mk
