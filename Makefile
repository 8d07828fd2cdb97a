# Azulejo-IBC build and sign-off.
# Stage outputs live in build/; each stage reruns when the content of its inputs changes.

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

LEVELS := ibc_lane ibc_search

.PHONY: help ci function function-ibc_lane function-ibc_search mutants-ibc_search early-ibc_lane

help:
	@echo "make function     signoff lock, design and bench at both levels"
	@echo "make ci           the checks that CI runs on every landing"
	@echo "make signoff      both levels rebuilt to GDS, signoff run at each, and the project's checks"
	@echo "make handoff      hand-off views of every routed level and revision, in build/handoff"

# function checks on the RTL
function: function-ibc_lane function-ibc_search

$(addprefix function-,$(LEVELS)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out build/signoff-function/$*

include flow/lane.mk
include flow/search.mk
include flow/search_route.mk
include flow/checks.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/eco.mk

# coverage and mutants draw over every module, the lanes' included
mutants-ibc_search:
	$(SIGNOFF) run signoff/ibc_search.toml --only coverage,mutants -j 8 --out build/signoff-mutants/ibc_search

early-ibc_lane: lane-place
	$(SIGNOFF) run signoff/ibc_lane.toml --early build/ibc_lane/5_place.odb -j $(JOBS) --out build/signoff-early/ibc_lane

# four groups that run side by side; the lane's placement and the ECO tree are each built in one
CI_TARGETS := mutants-ibc_search mutant-proofs mutant-proofs-bad \
  -- function-ibc_search function-ibc_lane fourstate fourstate-bad vt-mix-bad lane-utilisation-bad ir-sum-bad handoff-bad \
  -- lane-place-ci early-ibc_lane early-ibc_search \
  -- function-ibc_search_eco eco-cost-stage eco-cost-stage-bad search-eco-patch-bad

ci:
	scripts/ci.sh $(CI_TARGETS)
