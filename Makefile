SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# Rewrites a stage's key only when the hash of its inputs changes, so that the
# stage behind it follows content, not dates.
define update_key
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all FORCE
FORCE:

include tools/tools.mk
include $(sort $(wildcard flow/*.mk))
include checks/checks.mk

all: ink
