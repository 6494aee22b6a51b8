# Instances of the base with their masters, locations and orientations, against the reference taken from the
# base's final database (flow/base_layers.sha256), so that a metal-only fix is seen to keep its base layers. Neither target names its database as a prerequisite, so that the
# check never starts a stage of the flow. A missing database fails the check.
DIGEST_INPUT ?= $(FLOW_DIR)/6_final.odb
DIGEST_REFERENCE ?= flow/base_layers.sha256
DIGEST_LIST ?= $(FLOW_REPORTS)/base_instances.txt
DIGEST_TEST_INPUT ?= $(FLOW_DIR)/4_place.odb
DIGEST_OPENROAD := openroad -no_init -threads 1 -exit

.PHONY: base-digest-check base-digest-test

base-digest-check:
	@mkdir -p $(FLOW_REPORTS)
	DIGEST_INPUT=$(DIGEST_INPUT) DIGEST_LIST=$(DIGEST_LIST) DIGEST_REFERENCE=$(DIGEST_REFERENCE) \
	  $(DIGEST_OPENROAD) scripts/base_digest.tcl

# the check on a placed database and on copies with one cell changed
base-digest-test:
	tests/base_digest_test.sh $(DIGEST_TEST_INPUT) build/base_digest_test
