# Macros (name, master, location, orientation) and every shape and via of the supply nets of each revision against
# the base it was made on, since the sign-off command's frozen check keeps only M8, V8 and M9 of the grid. Like the
# digest check, no target names its databases as prerequisites, and a missing database fails the check.
FREEZE_TEST_INPUT ?= $(FLOW_DIR)/4_place.odb
FREEZE_OPENROAD := openroad -no_init -threads 1 -exit

.PHONY: eco-macro-supply-check metal-macro-supply-check macro-supply-test

eco-macro-supply-check:
	FREEZE_BASE=$(ECO_START) FREEZE_REVISION=$(ECO_DIR)/6_final.odb $(FREEZE_OPENROAD) scripts/macro_supply_check.tcl

metal-macro-supply-check:
	FREEZE_BASE=$(METAL_START) FREEZE_REVISION=$(METAL_DIR)/6_final.odb $(FREEZE_OPENROAD) scripts/macro_supply_check.tcl

# the check on a placed database and on copies with one macro or supply shape changed
macro-supply-test:
	tests/macro_supply_test.sh $(FREEZE_TEST_INPUT) build/macro_supply_test
