# Unit and end-to-end tests

.PHONY: test-unit test-broken
test: test-unit

test-unit:
	tclsh tests/run.tcl -j 3

# Run every test against its own broken input; each must fail there
test-broken:
	tclsh tests/run.tcl -j 3 -broken
