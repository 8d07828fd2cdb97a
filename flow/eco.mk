# ECO revision: the frozen sources with every eco/*.patch applied, its lane synthesis and the
# lane's ECO stage on the routed base database
# Stamps follow the digests of the patches and of the files they apply to.

eco_default_goal := $(.DEFAULT_GOAL)

ECO_BUILD := build/eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_TREE_DIRS := rtl model tb tests
# alphabetical, so bench_*, then lane_*, then top_*
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find $(ECO_TREE_DIRS) -type f))

eco_digest = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)
ECO_KEY_TREE := $(call eco_digest,$(ECO_PATCHES) $(ECO_SOURCES) flow/eco.mk,$(ECO_PATCHES) $(ECO_SOURCES))

.PHONY: eco-tree eco-lane-synth function-ibc_lane_eco function-ibc_search_eco

eco-tree: $(ECO_BUILD)/stamps/tree.$(ECO_KEY_TREE)

# A patch that needs fuzz or leaves a reject stops the tree, which is then removed.
$(ECO_BUILD)/stamps/tree.$(ECO_KEY_TREE):
	rm -rf $(ECO_TREE) $(ECO_BUILD)/stamps/tree.*
	mkdir -p $(ECO_TREE) $(ECO_BUILD)/stamps
	cp -r $(ECO_TREE_DIRS) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "$$patch does not apply cleanly"; rm -rf $(ECO_TREE); exit 1; }; \
	done
	touch $@

# The top patch as made before the top's I/O registers changed must stop the tree.
.PHONY: eco-tree-bad

eco-tree-bad:
	rm -rf $(ECO_BUILD)/bad
	@$(call lane_expect_failure,$(MAKE) eco-tree ECO_BUILD=$(ECO_BUILD)/bad ECO_PATCHES=tests/cases/eco_stale_top.patch,\
	  $(ECO_BUILD)/bad.log,does not apply cleanly)
	test ! -e $(ECO_BUILD)/bad/tree

# the lane's synthesis of the patched RTL, with the lane flow's settings
ECO_LANE_SYNTH := $(ECO_BUILD)/ibc_lane
ECO_THREADS ?= 3
space := $(subst ,, )

eco-lane-synth: eco-tree
	$(MAKE) lane-synth LANE_BUILD=$(ECO_LANE_SYNTH) LANE_RTL_DIR=$(ECO_TREE)/rtl LANE_THREADS=$(ECO_THREADS)

function-ibc_lane_eco function-ibc_search_eco: function-%: eco-tree
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out build/signoff-fn/$*

# the lane's ECO stage on the routed base database
# Registers whose next state the lane patch changes; those that the base lacks are found by name.
ECO_LANE := build/ibc_lane_eco
ECO_LANE_CHANGED := u_cost.cost_field[[][0-9][]]* u_cost.cost_field[[]1[01][]]* \
  u_cost.delayed_field[[]1[1-9][]]* u_cost.delayed_field[[]2[01][]]* \
  u_cost.ret_cost[[]1[1-9][]]* u_cost.ret_cost[[]2[01][]]* u_cost.ret_cost[[]3[4-9][]]* u_cost.ret_cost[[]4[0-4][]]*
# new registers of a new bus or alone take the clock leaf and chain of a register beside the final add
ECO_LANE_NEIGHBOURS := u_cost.flip_cost=u_cost.cost_field u_cost.carry_double=u_cost.cost_field:11
# The stage follows the patched lane RTL, read in a second make once the tree is built, so that
# patches of the top or the bench alone leave it be.
ECO_LANE_RTL := $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(filter rtl/%,$(LANE_RTL)))
ECO_LANE_LEFS := $(foreach vt,L R SL,$(LANE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LANE_KIT)/lef/fakeram7_128x64.lef
ECO_KEY_LANE := $(call eco_digest,$(LANE_FLOW)/eco.tcl $(LANE_FLOW)/eco_patch.py $(LANE_FLOW)/route.tcl $(LANE_FLOW)/finish.tcl \
  $(LANE_FLOW)/frozen.tcl $(LANE_COMMON) $(LANE_FLOW)/timing.tcl $(LANE_FLOW)/config.mk \
  $(wildcard $(ECO_LANE_RTL)),$(ECO_LANE_CHANGED) $(ECO_LANE_NEIGHBOURS) $(ECO_THREADS))-$(LANE_KEY_FINAL)

.PHONY: lane-eco eco-lane-stage scan-shift-lane-eco

ECO_LANE_STAMP := $(ECO_LANE)/stamps/eco.$(shell echo $(ECO_KEY_LANE) | sha256sum | cut -c1-16)

lane-eco: eco-lane-synth
	$(MAKE) eco-lane-stage

eco-lane-stage: $(ECO_LANE_STAMP)

$(ECO_LANE_STAMP): | $(call lane_stamp,6_final,$(LANE_KEY_FINAL))
	rm -rf $(ECO_LANE)
	mkdir -p $(ECO_LANE)/stamps $(ECO_LANE)/logs $(ECO_LANE)/reports
	$(or $(PYTHON_EXE),python3) $(LANE_FLOW)/eco_patch.py $(ECO_LANE_SYNTH)/1_synth.v $(LANE_BUILD)/1_synth.v \
	  $(ECO_LANE)/patch.tcl '$(subst $(space),' ',$(strip $(ECO_LANE_CHANGED)))' -- $(ECO_LANE_LEFS) \
	  > $(ECO_LANE)/logs/patch.log 2>&1 || { cat $(ECO_LANE)/logs/patch.log; exit 1; }
	cat $(ECO_LANE)/logs/patch.log
	LANE_INPUT=$(LANE_BUILD)/6_final.odb LANE_BASE_SPEF=$(LANE_BUILD)/6_final.spef LANE_SDC=$(LANE_SDC) \
	  ECO_PATCH=$(ECO_LANE)/patch.tcl ECO_NEIGHBOURS='$(ECO_LANE_NEIGHBOURS)' LANE_REPORTS=$(ECO_LANE)/reports \
	  LANE_DB=$(ECO_LANE)/7_eco.odb \
	  openroad -exit -no_init -threads $(ECO_THREADS) $(LANE_FLOW)/eco.tcl > $(ECO_LANE)/logs/7_eco.log 2>&1 \
	  || { tail -n 20 $(ECO_LANE)/logs/7_eco.log; exit 1; }
	grep -E '^(eco|base|patched|repaired)' $(ECO_LANE)/logs/7_eco.log | grep -v ' joins '
	LANE_INPUT=$(ECO_LANE)/7_eco.odb LANE_DB=$(ECO_LANE)/8_route.odb LANE_REPORTS=$(ECO_LANE)/reports \
	  openroad -exit -no_init -threads $(ECO_THREADS) $(LANE_FLOW)/route.tcl > $(ECO_LANE)/logs/8_route.log 2>&1 \
	  || { tail -n 20 $(ECO_LANE)/logs/8_route.log; exit 1; }
	LANE_INPUT=$(ECO_LANE)/8_route.odb LANE_SDC=$(LANE_SDC) LANE_DB=$(ECO_LANE)/6_final.odb \
	  LANE_DEF=$(ECO_LANE)/6_final.def LANE_NETLIST_OUT=$(ECO_LANE)/6_final.v LANE_SPEF=$(ECO_LANE)/6_final.spef \
	  LANE_REPORTS=$(ECO_LANE)/reports \
	  openroad -exit -no_init -threads $(ECO_THREADS) $(LANE_FLOW)/finish.tcl > $(ECO_LANE)/logs/6_final.log 2>&1 \
	  || { tail -n 20 $(ECO_LANE)/logs/6_final.log; rm -f $(ECO_LANE)/6_final.odb; exit 1; }
	@for log in 7_eco 6_final; do \
	  if grep -E '$(LANE_UNMATCHED)' $(ECO_LANE)/logs/$$log.log | grep -v -E '$(LANE_NOT_CONSTRAINT)'; then \
	    echo "$$log: a constraint matches nothing"; rm -f $(ECO_LANE)/6_final.odb; exit 1; fi; \
	done
	grep -E '^final' $(ECO_LANE)/logs/6_final.log
	cat $(ECO_LANE)/reports/6_final_final_cost.rpt
	for database in base final; do \
	  CHECK_DB=$$( [ $$database = base ] && echo $(LANE_BUILD) || echo $(ECO_LANE) )/6_final.odb \
	  CHECK_OUT=$(ECO_LANE)/frozen_$$database.txt openroad -exit -no_init -threads 1 $(LANE_FLOW)/frozen.tcl \
	    > $(ECO_LANE)/logs/frozen_$$database.log 2>&1 || { tail -n 5 $(ECO_LANE)/logs/frozen_$$database.log; exit 1; }; \
	done
	cmp $(ECO_LANE)/frozen_base.txt $(ECO_LANE)/frozen_final.txt \
	  || { echo "eco: macros or supply wiring differ from the base"; rm -f $(ECO_LANE)/6_final.odb; exit 1; }
	tail -n 1 $(ECO_LANE)/logs/frozen_final.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_KIT)/KLayout/asap7.lyt \
	  --output $(ECO_LANE)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(ECO_LANE) \
	  > $(ECO_LANE)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ibc_lane -rd in_def=$(ECO_LANE)/6_final.def \
	  -rd in_files="$(LANE_GDS)" -rd seal_file= -rd out_file=$(ECO_LANE)/6_final.gds \
	  -rd tech_file=$(ECO_LANE)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(ECO_LANE)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_LANE)/logs/gds.log; exit 1; }
	@if grep -E -i '^\[?(error|warning)' $(ECO_LANE)/logs/gds.log | grep -v -E '$(LANE_GDS_EXPECTED)'; then \
	  echo "eco: the GDS stream reported the lines above"; rm -f $(ECO_LANE)/6_final.gds; exit 1; fi
	touch $@

# timing views of the ECO lane for the ECO top, written as the base lane's
ECO_LANE_VIEWS := $(ECO_LANE)/views
ECO_KEY_LANE_VIEWS := $(call eco_digest,$(LANE_FLOW)/views.tcl $(LANE_COMMON),)-$(ECO_KEY_LANE)
ECO_LANE_VIEWS_STAMP := $(ECO_LANE)/stamps/views.$(shell echo $(ECO_KEY_LANE_VIEWS) | sha256sum | cut -c1-16)

.PHONY: lane-eco-views eco-lane-views

lane-eco-views: lane-eco
	$(MAKE) eco-lane-views

eco-lane-views: $(ECO_LANE_VIEWS_STAMP)

$(ECO_LANE_VIEWS_STAMP): | $(ECO_LANE_STAMP)
	rm -rf $(ECO_LANE)/stamps/views.* $(ECO_LANE_VIEWS)
	for corner in slow fast typical; do \
	  LANE_INPUT=$(ECO_LANE)/6_final.odb LANE_SDC=$(LANE_SDC) LANE_SPEF=$(ECO_LANE)/6_final.spef \
	    LANE_CORNER=$$corner LANE_VIEWS=$(ECO_LANE_VIEWS) \
	    openroad -exit -no_init -threads 1 $(LANE_FLOW)/views.tcl > $(ECO_LANE)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_LANE)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO_LANE)/6_final.v $(ECO_LANE_VIEWS)/ibc_lane.v
	cp $(ECO_LANE)/6_final.spef $(ECO_LANE_VIEWS)/ibc_lane.spef
	touch $@

# the top's synthesis of the patched RTL, with the top flow's settings and the ECO lane's views
ECO_SEARCH_SYNTH := $(ECO_BUILD)/ibc_search
ECO_SEARCH_THREADS ?= 4

.PHONY: search-eco-synth

search-eco-synth: eco-tree lane-eco-views
	$(MAKE) search-synth SEARCH_BUILD=$(ECO_SEARCH_SYNTH) SEARCH_RTL_DIR=$(ECO_TREE)/rtl \
	  SEARCH_LANE_VIEWS=$(ECO_LANE_VIEWS) SEARCH_THREADS=$(ECO_SEARCH_THREADS)

# The ECO stage's comparison of macros and supply wiring finds a moved macro and a lost strap.
ECO_TESTS := $(ECO_BUILD)/tests

.PHONY: lane-eco-frozen-bad

lane-eco-frozen-bad: | $(call lane_stamp,6_final,$(LANE_KEY_FINAL))
	mkdir -p $(ECO_TESTS)
	for change in none macro strap; do \
	  CHECK_DB=$(LANE_BUILD)/6_final.odb CHECK_CHANGE=$$change CHECK_OUT=$(ECO_TESTS)/frozen_$$change.txt \
	    openroad -exit -no_init -threads 1 $(LANE_FLOW)/frozen.tcl > $(ECO_TESTS)/frozen_$$change.log 2>&1 \
	    || { tail -n 5 $(ECO_TESTS)/frozen_$$change.log; exit 1; }; \
	done
	@for change in macro strap; do \
	  if cmp -s $(ECO_TESTS)/frozen_none.txt $(ECO_TESTS)/frozen_$$change.txt; then \
	    echo "not detected: $$change"; exit 1; fi; \
	  echo "detected: $$change"; \
	done

# scan shift through the chains of the ECO database, with its new registers
scan-shift-lane-eco: lane-eco
	scripts/scan_shift.sh $(ECO_LANE)/6_final.odb $(CHECKS_BUILD)/scan_lane_eco 4 ibc_lane

.DEFAULT_GOAL := $(eco_default_goal)
