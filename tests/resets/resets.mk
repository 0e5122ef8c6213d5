# RESET AND REQUEST TESTS
# About two minutes, so they run with sign-off rather than in CI.
SIGNOFF_TARGETS += reset-tests

.PHONY: reset-tests reset-broken
reset-tests:
	bash tests/resets/run.sh

# Every case must fail on a broken copy of the RTL or with a reset one period short.
reset-broken:
	bash tests/resets/broken.sh
