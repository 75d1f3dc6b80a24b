# Unit and end-to-end tests

.PHONY: test-unit test-broken
test: test-unit

# Test files run at once, each of the ECO files with three OpenROAD threads
TEST_JOBS ?= 6

test-unit:
	tclsh tests/run.tcl -j $(TEST_JOBS)

# Run every test against its own broken input; each must fail there
test-broken:
	tclsh tests/run.tcl -j $(TEST_JOBS) -broken
