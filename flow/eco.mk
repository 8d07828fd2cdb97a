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
ECO_SEARCH_THREADS ?= 8
# the top's constraints, then the ECO revision's changes to them
ECO_SEARCH_SDC := constraints/ibc_search.sdc constraints/ibc_search_eco.sdc

.PHONY: search-eco-synth

search-eco-synth: eco-tree lane-eco-views
	$(MAKE) search-synth SEARCH_BUILD=$(ECO_SEARCH_SYNTH) SEARCH_RTL_DIR=$(ECO_TREE)/rtl \
	  SEARCH_LANE_VIEWS=$(ECO_LANE_VIEWS) SEARCH_THREADS=$(ECO_SEARCH_THREADS)

# the top's ECO stage on the routed base top
# Registers whose next state the top patch changes; those that the base lacks are found by name.
ECO_SEARCH := build/ibc_search_eco
ECO_SEARCH_CHANGED := u_candidate.record_slot_valid* u_registers.s_axi_rdata[[]1[]]* u_registers.s_axi_rdata[[][89][]]*
# each new register takes the clock leaf and chain of a register on its own clock that loads the same unit
ECO_SEARCH_NEIGHBOURS := u_registers.exclude_current=u_registers.enable u_candidate.word_exclude=u_candidate.word_lambda[0] \
  u_candidate.block_exclude=u_candidate.block_geometry[10] u_candidate.reject_current=u_candidate.checked_index[0]
ECO_SEARCH_VIEWS := $(ECO_LANE_VIEWS)/ibc_lane.lef $(ECO_LANE_VIEWS)/ibc_lane_slow.lib $(ECO_LANE_VIEWS)/ibc_lane_fast.lib
ECO_SEARCH_LEFS := $(foreach vt,L R SL,$(SEARCH_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ECO_LANE_VIEWS)/ibc_lane.lef
# cell functions for matching the patch against the base's gates
ECO_SEARCH_LIBERTY := $(foreach vt,L R SL,$(foreach group,AO OA SIMPLE,$(SEARCH_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(SEARCH_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz)
ECO_SEARCH_GDS_LEFS := $(filter-out $(SEARCH_LANE_VIEWS)/ibc_lane.lef,$(SEARCH_LEFS)) $(ECO_LANE_VIEWS)/ibc_lane.lef
ECO_SEARCH_GDS := $(filter-out $(SEARCH_LANE_GDS),$(SEARCH_GDS)) $(ECO_LANE)/6_final.gds
# The stage waits for the routed base top. A base database built elsewhere can stand in for the
# stamp, as ECO_SEARCH_BASE=build/ibc_search/6_final.odb.
ECO_SEARCH_BASE ?= $(call search_stamp,6_final,$(SEARCH_KEY_FINAL))
# The stage follows the top's synthesis of the patched RTL, read in a second make once it is built.
ECO_KEY_SEARCH := $(call eco_digest,$(SEARCH_FLOW)/eco.tcl $(SEARCH_FLOW)/reroute.tcl $(SEARCH_FLOW)/eco_patch.py $(SEARCH_FLOW)/eco_rectify.py $(LANE_FLOW)/eco_patch.py \
  $(SEARCH_FLOW)/route.tcl $(SEARCH_FLOW)/finish.tcl $(SEARCH_FLOW)/vt_swap.tcl $(SEARCH_FLOW)/frozen.tcl $(SEARCH_FLOW)/instances.tcl \
  $(SEARCH_FLOW)/eco_count.py flow/common/kit.tcl $(LANE_FLOW)/timing.tcl \
  $(ECO_SEARCH_SDC) $(wildcard $(ECO_SEARCH_VIEWS) $(ECO_LANE)/6_final.gds $(ECO_SEARCH_SYNTH)/1_synth.v),\
  $(ECO_SEARCH_CHANGED) $(ECO_SEARCH_NEIGHBOURS) $(ECO_SEARCH_THREADS) $(SEARCH_CONGESTION_ITERATIONS) \
  $(SEARCH_ROUTE_ITERATIONS))-$(SEARCH_KEY_FINAL)

.PHONY: search-eco eco-search-stage search-eco-frozen-bad search-eco-count-bad search-eco-patch-bad scan-shift-search-eco

ECO_SEARCH_STAMP := $(ECO_SEARCH)/stamps/eco.$(shell echo $(ECO_KEY_SEARCH) | sha256sum | cut -c1-16)

search-eco: search-eco-synth search-final
	$(MAKE) eco-search-stage

eco-search-stage: $(ECO_SEARCH_STAMP)

$(ECO_SEARCH_STAMP): | $(ECO_SEARCH_BASE) $(ECO_LANE_VIEWS_STAMP)
	rm -rf $(ECO_SEARCH)
	mkdir -p $(ECO_SEARCH)/stamps $(ECO_SEARCH)/logs $(ECO_SEARCH)/reports
	@echo "eco: started $$(date -u +%H:%M:%S)"
	$(or $(PYTHON_EXE),python3) $(SEARCH_FLOW)/eco_patch.py $(ECO_SEARCH_SYNTH)/1_synth.v $(SEARCH_BUILD)/1_synth.v \
	  $(SEARCH_BUILD)/6_final.v $(ECO_SEARCH)/patch_cones.tcl '$(subst $(space),' ',$(strip $(ECO_SEARCH_CHANGED)))' \
	  -- $(ECO_SEARCH_LEFS) -- $(ECO_SEARCH_LIBERTY) \
	  > $(ECO_SEARCH)/logs/patch.log 2>&1 || { cat $(ECO_SEARCH)/logs/patch.log; exit 1; }
	$(or $(PYTHON_EXE),python3) $(SEARCH_FLOW)/eco_rectify.py $(ECO_SEARCH)/patch_cones.tcl $(ECO_SEARCH)/patch.tcl \
	  >> $(ECO_SEARCH)/logs/patch.log 2>&1 || { cat $(ECO_SEARCH)/logs/patch.log; exit 1; }
	cat $(ECO_SEARCH)/logs/patch.log
	SEARCH_INPUT=$(SEARCH_BUILD)/6_final.odb SEARCH_BASE_SPEF=$(SEARCH_BUILD)/6_final.spef SEARCH_SDC='$(ECO_SEARCH_SDC)' \
	  LANE_VIEWS=$(ECO_LANE_VIEWS) ECO_PATCH=$(ECO_SEARCH)/patch.tcl ECO_NEIGHBOURS='$(ECO_SEARCH_NEIGHBOURS)' \
	  SEARCH_CONGESTION_ITERATIONS=$(SEARCH_CONGESTION_ITERATIONS) \
	  SEARCH_REPORTS=$(ECO_SEARCH)/reports SEARCH_DB=$(ECO_SEARCH)/7_eco.odb \
	  openroad -exit -no_init -threads $(ECO_SEARCH_THREADS) $(SEARCH_FLOW)/eco.tcl > $(ECO_SEARCH)/logs/7_eco.log 2>&1 \
	  || { tail -n 20 $(ECO_SEARCH)/logs/7_eco.log; exit 1; }
	grep -E '^(eco|base|patched|repaired)' $(ECO_SEARCH)/logs/7_eco.log | grep -v ' joins '
	@echo "eco: patched and repaired $$(date -u +%H:%M:%S)"
	SEARCH_INPUT=$(ECO_SEARCH)/7_eco.odb SEARCH_DB=$(ECO_SEARCH)/8_route.odb SEARCH_REPORTS=$(ECO_SEARCH)/reports \
	  SEARCH_ROUTE_ITERATIONS=$(SEARCH_ROUTE_ITERATIONS) \
	  openroad -exit -no_init -threads $(ECO_SEARCH_THREADS) $(SEARCH_FLOW)/route.tcl > $(ECO_SEARCH)/logs/8_route.log 2>&1 \
	  || { tail -n 20 $(ECO_SEARCH)/logs/8_route.log; exit 1; }
	grep -E '^route:' $(ECO_SEARCH)/logs/8_route.log
	@echo "eco: routed $$(date -u +%H:%M:%S)"
	mkdir -p $(ECO_SEARCH)/reports/8_extract
	SEARCH_INPUT=$(ECO_SEARCH)/8_route.odb SEARCH_SDC='$(ECO_SEARCH_SDC)' LANE_VIEWS=$(ECO_LANE_VIEWS) \
	  SEARCH_DB=$(ECO_SEARCH)/8_extract.odb SEARCH_DEF=$(ECO_SEARCH)/8_extract.def \
	  SEARCH_NETLIST=$(ECO_SEARCH)/8_extract.v SEARCH_SPEF=$(ECO_SEARCH)/8_extract.spef \
	  SEARCH_REPORTS=$(ECO_SEARCH)/reports/8_extract \
	  openroad -exit -no_init -threads $(ECO_SEARCH_THREADS) $(SEARCH_FLOW)/finish.tcl > $(ECO_SEARCH)/logs/8_extract.log 2>&1 \
	  || { tail -n 20 $(ECO_SEARCH)/logs/8_extract.log; exit 1; }
	SEARCH_INPUT=$(ECO_SEARCH)/8_extract.odb SEARCH_SPEF=$(ECO_SEARCH)/8_extract.spef SEARCH_SDC='$(ECO_SEARCH_SDC)' \
	  LANE_VIEWS=$(ECO_LANE_VIEWS) SEARCH_DB=$(ECO_SEARCH)/9_swap.odb SEARCH_REPORTS=$(ECO_SEARCH)/reports SEARCH_SWAP_CLOCKS=0 \
	  openroad -exit -no_init -threads $(ECO_SEARCH_THREADS) $(SEARCH_FLOW)/vt_swap.tcl > $(ECO_SEARCH)/logs/9_swap.log 2>&1 \
	  || { tail -n 20 $(ECO_SEARCH)/logs/9_swap.log; exit 1; }
	grep -E '^swap:' $(ECO_SEARCH)/logs/9_swap.log
	SEARCH_INPUT=$(ECO_SEARCH)/9_swap.odb SEARCH_SDC='$(ECO_SEARCH_SDC)' LANE_VIEWS=$(ECO_LANE_VIEWS) \
	  SEARCH_DB=$(ECO_SEARCH)/6_final.odb SEARCH_DEF=$(ECO_SEARCH)/6_final.def \
	  SEARCH_NETLIST=$(ECO_SEARCH)/6_final.v SEARCH_SPEF=$(ECO_SEARCH)/6_final.spef SEARCH_REPORTS=$(ECO_SEARCH)/reports \
	  openroad -exit -no_init -threads $(ECO_SEARCH_THREADS) $(SEARCH_FLOW)/finish.tcl > $(ECO_SEARCH)/logs/6_final.log 2>&1 \
	  || { tail -n 20 $(ECO_SEARCH)/logs/6_final.log; rm -f $(ECO_SEARCH)/6_final.odb; exit 1; }
	@for log in 7_eco 8_extract 9_swap 6_final; do \
	  if grep -E '$(SEARCH_UNMATCHED)' $(ECO_SEARCH)/logs/$$log.log | grep -v -E '$(SEARCH_NOT_CONSTRAINT)'; then \
	    echo "$$log: a constraint matches nothing"; rm -f $(ECO_SEARCH)/6_final.odb; exit 1; fi; \
	done
	grep -E '^final' $(ECO_SEARCH)/logs/6_final.log
	@echo "eco: final $$(date -u +%H:%M:%S)"
	for database in base final; do \
	  CHECK_DB=$$( [ $$database = base ] && echo $(SEARCH_BUILD) || echo $(ECO_SEARCH) )/6_final.odb \
	  CHECK_OUT=$(ECO_SEARCH)/frozen_$$database.txt openroad -exit -no_init -threads 1 $(SEARCH_FLOW)/frozen.tcl \
	    > $(ECO_SEARCH)/logs/frozen_$$database.log 2>&1 || { tail -n 5 $(ECO_SEARCH)/logs/frozen_$$database.log; exit 1; }; \
	done
	cmp $(ECO_SEARCH)/frozen_base.txt $(ECO_SEARCH)/frozen_final.txt \
	  || { echo "eco: lanes, pins, clock tree or supply wiring differ from the base"; rm -f $(ECO_SEARCH)/6_final.odb; exit 1; }
	tail -n 1 $(ECO_SEARCH)/logs/frozen_final.log
	for database in base final; do \
	  CHECK_DB=$$( [ $$database = base ] && echo $(SEARCH_BUILD) || echo $(ECO_SEARCH) )/6_final.odb \
	  CHECK_OUT=$(ECO_SEARCH)/instances_$$database.txt openroad -exit -no_init -threads 1 $(SEARCH_FLOW)/instances.tcl \
	    > $(ECO_SEARCH)/logs/instances_$$database.log 2>&1 || { tail -n 5 $(ECO_SEARCH)/logs/instances_$$database.log; exit 1; }; \
	done
	$(or $(PYTHON_EXE),python3) $(SEARCH_FLOW)/eco_count.py $(ECO_SEARCH)/instances_base.txt $(ECO_SEARCH)/instances_final.txt \
	  || { rm -f $(ECO_SEARCH)/6_final.odb; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SEARCH_KIT)/KLayout/asap7.lyt \
	  --output $(ECO_SEARCH)/klayout.lyt --lef-files $(ECO_SEARCH_GDS_LEFS) --reference-dir $(ECO_SEARCH) \
	  > $(ECO_SEARCH)/logs/6_final_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ibc_search -rd in_def=$(ECO_SEARCH)/6_final.def \
	  -rd in_files="$(ECO_SEARCH_GDS)" -rd seal_file= -rd out_file=$(ECO_SEARCH)/6_final.gds \
	  -rd tech_file=$(ECO_SEARCH)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(ECO_SEARCH)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(ECO_SEARCH)/logs/6_final_gds.log; exit 1; }
	@if grep -E -i '^\[?(error|warning)' $(ECO_SEARCH)/logs/6_final_gds.log | grep -v -E '$(SEARCH_GDS_EXPECTED)'; then \
	  echo "eco: the GDS stream reported the lines above"; rm -f $(ECO_SEARCH)/6_final.gds; exit 1; fi
	@echo "eco: done $$(date -u +%H:%M:%S)"
	touch $@

# The top's comparison finds a moved lane, a moved pin, a moved clock buffer and a lost strap.
search-eco-frozen-bad: | $(ECO_SEARCH_BASE)
	mkdir -p $(ECO_TESTS)
	for change in none macro pin clock strap; do \
	  CHECK_DB=$(SEARCH_BUILD)/6_final.odb CHECK_CHANGE=$$change CHECK_OUT=$(ECO_TESTS)/search_frozen_$$change.txt \
	    openroad -exit -no_init -threads 1 $(SEARCH_FLOW)/frozen.tcl > $(ECO_TESTS)/search_frozen_$$change.log 2>&1 \
	    || { tail -n 5 $(ECO_TESTS)/search_frozen_$$change.log; exit 1; }; \
	done
	@for change in macro pin clock strap; do \
	  if cmp -s $(ECO_TESTS)/search_frozen_none.txt $(ECO_TESTS)/search_frozen_$$change.txt; then \
	    echo "not detected: $$change"; exit 1; fi; \
	  echo "detected: $$change"; \
	done

# The count of the final database against the base stops a copy with every fifth logic instance moved.
search-eco-count-bad: | $(ECO_SEARCH_BASE)
	mkdir -p $(ECO_TESTS)
	CHECK_DB=$(SEARCH_BUILD)/6_final.odb CHECK_OUT=$(ECO_TESTS)/instances_base.txt \
	  openroad -exit -no_init -threads 1 $(SEARCH_FLOW)/instances.tcl > $(ECO_TESTS)/instances_base.log 2>&1 \
	  || { tail -n 5 $(ECO_TESTS)/instances_base.log; exit 1; }
	$(or $(PYTHON_EXE),python3) tests/cases/eco_count_moved.py $(ECO_TESTS)/instances_base.txt $(ECO_TESTS)/instances_moved.txt
	$(or $(PYTHON_EXE),python3) $(SEARCH_FLOW)/eco_count.py $(ECO_TESTS)/instances_base.txt $(ECO_TESTS)/instances_base.txt
	@$(call lane_expect_failure,$(or $(PYTHON_EXE),python3) $(SEARCH_FLOW)/eco_count.py $(ECO_TESTS)/instances_base.txt \
	  $(ECO_TESTS)/instances_moved.txt,$(ECO_TESTS)/count_moved.log,more than 2% of the instances added or moved)

# The patch extraction must copy a gate that random patterns cannot tell from a base gate: the
# proof refuses the first candidate (2 proofs) and takes the AND below it from the base.
search-eco-patch-bad:
	mkdir -p $(ECO_TESTS)
	$(or $(PYTHON_EXE),python3) tests/cases/eco_patch_rare.py $(ECO_TESTS)/rare_base.v $(ECO_TESTS)/rare_eco.v
	$(or $(PYTHON_EXE),python3) $(SEARCH_FLOW)/eco_patch.py $(ECO_TESTS)/rare_eco.v $(ECO_TESTS)/rare_base.v \
	  $(ECO_TESTS)/rare_base.v $(ECO_TESTS)/rare_patch.tcl 't$$*' \
	  -- $(foreach vt,L R SL,$(SEARCH_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) -- $(ECO_SEARCH_LIBERTY) \
	  > $(ECO_TESTS)/rare_patch.log 2>&1 || { cat $(ECO_TESTS)/rare_patch.log; exit 1; }
	cat $(ECO_TESTS)/rare_patch.log
	@grep -q '^eco_patch: .* 1 cells, .* (1 of them base gates proved equal in 2 proofs)' $(ECO_TESTS)/rare_patch.log \
	  || { echo "not detected: the rare difference"; exit 1; }
	@grep -q 'AND2x2_ASAP7_75t_R {A eco_all_2 B eco_xq Y eco_next}' $(ECO_TESTS)/rare_patch.tcl \
	  && grep -q '{eco_all_2 register {_14_} Y}' $(ECO_TESTS)/rare_patch.tcl \
	  || { echo "not detected: the rare difference"; exit 1; }
	@echo "detected: a next state that random patterns miss is copied, and the equal AND is taken from the base"
	@$(call lane_expect_failure,$(or $(PYTHON_EXE),python3) $(SEARCH_FLOW)/eco_rectify.py tests/cases/eco_rectify_one_flag.tcl \
	  $(ECO_TESTS)/rectify_one_flag.tcl,$(ECO_TESTS)/rectify_one_flag.log,1 flag targets found)

# scan shift through the eight chains of the ECO top, each through four ECO lanes
scan-shift-search-eco: search-eco
	SCAN_SHIFT_TIMEOUT=5400 scripts/scan_shift.sh $(ECO_SEARCH)/6_final.odb $(CHECKS_BUILD)/scan_search_eco 8 ibc_search \
	  $(ECO_LANE_VIEWS)/ibc_lane.v 4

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
