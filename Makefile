# Azulejo-IBC build and sign-off.
# Stage outputs live in build/; each stage reruns when the content of its inputs changes.

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 4

LEVELS := ibc_lane ibc_search

.PHONY: help ci function function-ibc_lane function-ibc_search

help:
	@echo "make function     signoff lock, design and bench at both levels"
	@echo "make ci           the checks that CI runs on every landing"

# function checks on the RTL
function: function-ibc_lane function-ibc_search

$(addprefix function-,$(LEVELS)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out build/signoff-function/$*

include flow/lane.mk
include flow/search.mk
include flow/checks.mk

CI_TARGETS := function-ibc_search function-ibc_lane lane-place-ci

ci:
	scripts/ci.sh $(CI_TARGETS)
