FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= $(abspath $(FORMAL_DIR)/../build/formal)

.PHONY: model model-exhaustive model-nopriority model-variants model-directed model-pipeline
.PHONY: formal-rumur

model: formal-rumur
	FORMAL_BUILD=$(FORMAL_BUILD) $(FORMAL_DIR)/suite.sh

model-exhaustive: formal-rumur
	FORMAL_BUILD=$(FORMAL_BUILD) $(FORMAL_DIR)/suite.sh exhaustive

model-nopriority: formal-rumur
	FORMAL_BUILD=$(FORMAL_BUILD) $(FORMAL_DIR)/suite.sh nopriority

model-variants: formal-rumur
	FORMAL_BUILD=$(FORMAL_BUILD) $(FORMAL_DIR)/suite.sh variants

model-directed: formal-rumur
	FORMAL_BUILD=$(FORMAL_BUILD) $(FORMAL_DIR)/suite.sh directed

model-pipeline: formal-rumur
	FORMAL_BUILD=$(FORMAL_BUILD) $(FORMAL_DIR)/suite.sh pipeline

formal-rumur:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null || { echo "rumur is not installed" >&2; exit 1; }
