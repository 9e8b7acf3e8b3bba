.PHONY: add-drop add-drop-test

# bench runs on the RTL and the final netlist, with the add and drop report
add-drop:
	scripts/add_drop.sh

add-drop-test:
	tests/cases/add_drop/run_bad.sh

# sign-off runs them with the project's other checks
OWN_CHECKS += add-drop
OWN_CHECK_TESTS += add-drop-test
