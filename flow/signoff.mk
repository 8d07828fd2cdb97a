# whole sign-off of both levels, and the top's early sign-off for CI

# top synthesised with the lane as a black box
# CI cannot build the lane's views in time. The lane's RTL is read but kept as a black box, and the
# macro enters by its kit Liberty, so no view of the lane is needed.
EARLY_SEARCH_BUILD := build/early/ibc_search
EARLY_SEARCH_ORFS := $(abspath $(EARLY_SEARCH_BUILD))/orfs
EARLY_SEARCH_NETLIST := $(EARLY_SEARCH_BUILD)/1_synth.v
EARLY_SEARCH_THREADS ?= $(JOBS)
EARLY_SEARCH_RTL := rtl/ibc_pkg.sv $(filter-out rtl/ibc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EARLY_SEARCH_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

.PHONY: early-search-synth early-ibc_search

early-search-synth: $(EARLY_SEARCH_NETLIST)

$(EARLY_SEARCH_NETLIST): $(EARLY_SEARCH_RTL) constraints/ibc_search.sdc flow/ibc_search/config.mk
	rm -rf $(EARLY_SEARCH_BUILD)
	mkdir -p $(EARLY_SEARCH_BUILD)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/ibc_search/config.mk) WORK_HOME=$(EARLY_SEARCH_ORFS) \
	  PROJECT_ROOT=$(CURDIR) NUM_CORES=$(EARLY_SEARCH_THREADS) VERILOG_FILES="$(abspath $(EARLY_SEARCH_RTL))" \
	  SYNTH_BLACKBOXES=ibc_lane ADDITIONAL_LIBS=$(EARLY_SEARCH_MACRO_LIB) ADDITIONAL_LEFS= DONT_USE_CELLS="$(SEARCH_DONT_USE)" \
	  $(EARLY_SEARCH_ORFS)/results/asap7/ibc_search/base/1_2_yosys.v > $(EARLY_SEARCH_BUILD)/synth.log 2>&1 \
	  || { tail -n 20 $(EARLY_SEARCH_BUILD)/synth.log; exit 1; }
	cp $(EARLY_SEARCH_ORFS)/results/asap7/ibc_search/base/1_2_yosys.v $@

early-ibc_search: $(EARLY_SEARCH_NETLIST)
	$(SIGNOFF) run signoff/ibc_search.toml --early $< -j $(JOBS) --out build/signoff-early/ibc_search

# whole sign-off: both levels to GDS, signoff run at each, then the project's own checks
# Each level's signoff run writes its figures to runs/signoff.csv (--record).
# Every item runs, whatever failed before it, and the target fails if any item failed. Only
# SIGNOFF PASS counts as a pass of a level. The items run in four phases, each waiting for the one
# before. Inside a phase the groups separated by "--" run side by side, so a group never builds a
# stage that another group of its phase reads.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_PHASE_1 := lane-views
SIGNOFF_PHASE_2 := search-final \
  -- signoff-ibc_lane scan-shift-lane lane-utilisation-check fourstate lane-eco signoff-ibc_lane_eco \
  scan-shift-lane-eco function-ibc_search_eco search-eco-synth
SIGNOFF_PHASE_3 := signoff-ibc_search ir-sum \
  -- scan-shift-top flat-timing port-clock top-floorplan vt-mix checks-bad \
  -- eco-search-stage search-eco-frozen-bad search-eco-count-bad
SIGNOFF_PHASE_4 := signoff-ibc_search_eco -- scan-shift-search-eco -- handoff

.PHONY: signoff signoff-ibc_lane signoff-ibc_search signoff-ibc_lane_eco signoff-ibc_search_eco

signoff:
	status=0; \
	for phase in "$(SIGNOFF_PHASE_1)" "$(SIGNOFF_PHASE_2)" "$(SIGNOFF_PHASE_3)" "$(SIGNOFF_PHASE_4)"; do \
	  STEP_LOGS=$(SIGNOFF_LOGS) STEP_TAIL=0 scripts/ci.sh $$phase || status=1; \
	done; \
	exit $$status

signoff-ibc_lane: lane-views
signoff-ibc_search: search-final

signoff-ibc_lane_eco: lane-eco
signoff-ibc_search_eco: search-eco

signoff-ibc_lane signoff-ibc_search signoff-ibc_lane_eco signoff-ibc_search_eco: signoff-%:
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/$*.toml --record -j $(JOBS) --out build/signoff/$* > $(SIGNOFF_LOGS)/$*.run 2>&1; \
	  status=$$?; tail -n 1 $(SIGNOFF_LOGS)/$*.run; \
	  [ $$status -eq 0 ] && tail -n 1 $(SIGNOFF_LOGS)/$*.run | grep -q '^SIGNOFF PASS'
