# ibc_search: synthesis by ORFS, then the top's own OpenROAD stages
# Each stage depends on a checksum of its inputs, rewritten only when that content changes. Two makes
# of the whole sign-off can check the same sums side by side, so each writes a file of its own first.

SEARCH_BUILD := build/ibc_search
SEARCH_LANE_VIEWS ?= build/ibc_lane/views
# the lane's own sources stay out: it enters as a block
# SEARCH_RTL_DIR=build/ibc_search/rtl synthesizes the committed RTL that search-rtl-head extracts.
SEARCH_RTL_DIR ?= rtl
SEARCH_RTL ?= $(SEARCH_RTL_DIR)/ibc_pkg.sv $(filter-out $(SEARCH_RTL_DIR)/ibc_pkg.sv $(SEARCH_RTL_DIR)/ibc_lane%.sv \
  $(SEARCH_RTL_DIR)/ibc_sram_128x64.sv,$(sort $(wildcard $(SEARCH_RTL_DIR)/*.sv)))
SEARCH_THREADS ?= 4
SEARCH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SEARCH_ORFS := $(SEARCH_BUILD)/orfs
SEARCH_YOSYS_NETLIST := $(SEARCH_ORFS)/results/asap7/ibc_search/base/1_2_yosys.v
SEARCH_LANE_FILES := $(SEARCH_LANE_VIEWS)/ibc_lane.lef $(SEARCH_LANE_VIEWS)/ibc_lane_slow.lib $(SEARCH_LANE_VIEWS)/ibc_lane_fast.lib
SEARCH_OPENROAD = env SEARCH_BUILD=$(abspath $(SEARCH_BUILD)) LANE_VIEWS=$(abspath $(SEARCH_LANE_VIEWS)) \
  SEARCH_SDC=$(abspath constraints/ibc_search.sdc) \
  openroad -no_init -no_splash -threads $(SEARCH_THREADS) -exit

SEARCH_INPUTS_synth := $(SEARCH_RTL) constraints/ibc_search.sdc flow/ibc_search/config.mk $(SEARCH_LANE_FILES)
SEARCH_INPUTS_floorplan := $(SEARCH_BUILD)/1_synth.v flow/ibc_search/floorplan.tcl flow/ibc_search/pins.tcl flow/common/kit.tcl \
  constraints/ibc_search.sdc $(SEARCH_LANE_FILES)
SEARCH_INPUTS_pdn := $(SEARCH_BUILD)/2_floorplan.odb flow/ibc_search/pdn.tcl
SEARCH_INPUTS_scan := $(SEARCH_BUILD)/3_pdn.odb flow/ibc_search/scan.tcl
SEARCH_INPUTS_place := $(SEARCH_BUILD)/4_scan.odb flow/ibc_search/place.tcl flow/ibc_search/pins.tcl \
  flow/ibc_search/stitch.tcl flow/common/kit.tcl constraints/ibc_search.sdc $(SEARCH_LANE_FILES)
SEARCH_INPUTS_groute := $(SEARCH_BUILD)/5_place.odb flow/ibc_search/groute.tcl flow/common/kit.tcl
SEARCH_SETTINGS_synth := $(SEARCH_DONT_USE) $(SEARCH_RTL)

.PHONY: search-rtl-head search-synth search-floorplan search-pdn search-scan search-place search-groute \
  search-check search-early search-images search-always

# the RTL committed at HEAD, without changes in the working tree
search-rtl-head:
	rm -rf $(SEARCH_BUILD)/rtl
	mkdir -p $(SEARCH_BUILD)
	git archive HEAD rtl | tar -x -C $(SEARCH_BUILD)
	git rev-parse --short HEAD > $(SEARCH_BUILD)/rtl/commit.txt

search-synth: $(SEARCH_BUILD)/1_synth.v
search-floorplan: $(SEARCH_BUILD)/2_floorplan.odb
search-pdn: $(SEARCH_BUILD)/3_pdn.odb
search-scan: $(SEARCH_BUILD)/4_scan.odb
search-place: $(SEARCH_BUILD)/5_place.odb
search-groute: $(SEARCH_BUILD)/reports/congestion.rpt

$(SEARCH_BUILD)/stamps/%.sum: search-always
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo '$(SEARCH_SETTINGS_$*)'; sha256sum $(SEARCH_INPUTS_$*); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SEARCH_BUILD)/stamps/floorplan.sum: $(SEARCH_BUILD)/1_synth.v
$(SEARCH_BUILD)/stamps/pdn.sum: $(SEARCH_BUILD)/2_floorplan.odb
$(SEARCH_BUILD)/stamps/scan.sum: $(SEARCH_BUILD)/3_pdn.odb
$(SEARCH_BUILD)/stamps/place.sum: $(SEARCH_BUILD)/4_scan.odb
$(SEARCH_BUILD)/stamps/groute.sum: $(SEARCH_BUILD)/5_place.odb

$(SEARCH_BUILD)/1_synth.v: $(SEARCH_BUILD)/stamps/synth.sum
	rm -rf $(SEARCH_ORFS)
	mkdir -p $(SEARCH_BUILD)/logs $(SEARCH_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/ibc_search/config.mk) \
	  WORK_HOME=$(abspath $(SEARCH_ORFS)) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(SEARCH_THREADS) \
	  LANE_VIEWS=$(abspath $(SEARCH_LANE_VIEWS)) VERILOG_FILES="$(abspath $(SEARCH_RTL))" \
	  DONT_USE_CELLS="$(SEARCH_DONT_USE)" $(abspath $(SEARCH_YOSYS_NETLIST)) > $(SEARCH_BUILD)/logs/1_synth.log 2>&1
	cp $(SEARCH_ORFS)/reports/asap7/ibc_search/base/synth_stat.txt $(SEARCH_BUILD)/reports/synth_stat.txt
	cp $(SEARCH_YOSYS_NETLIST) $@

$(SEARCH_BUILD)/2_floorplan.odb: $(SEARCH_BUILD)/stamps/floorplan.sum
	$(SEARCH_OPENROAD) flow/ibc_search/floorplan.tcl > $(SEARCH_BUILD)/logs/2_floorplan.log 2>&1

$(SEARCH_BUILD)/3_pdn.odb: $(SEARCH_BUILD)/stamps/pdn.sum
	$(SEARCH_OPENROAD) flow/ibc_search/pdn.tcl > $(SEARCH_BUILD)/logs/3_pdn.log 2>&1

$(SEARCH_BUILD)/4_scan.odb: $(SEARCH_BUILD)/stamps/scan.sum
	$(SEARCH_OPENROAD) flow/ibc_search/scan.tcl > $(SEARCH_BUILD)/logs/4_scan.log 2>&1

$(SEARCH_BUILD)/5_place.odb: $(SEARCH_BUILD)/stamps/place.sum
	$(SEARCH_OPENROAD) flow/ibc_search/place.tcl > $(SEARCH_BUILD)/logs/5_place.log 2>&1

$(SEARCH_BUILD)/reports/congestion.rpt: $(SEARCH_BUILD)/stamps/groute.sum
	$(SEARCH_OPENROAD) flow/ibc_search/groute.tcl > $(SEARCH_BUILD)/logs/6_groute.log 2>&1

# floorplan targets of the placed top
search-check: $(SEARCH_BUILD)/5_place.odb
	env CHECK_DB=$(abspath $<) openroad -no_init -no_splash -threads 1 -exit scripts/check_top_floorplan.tcl

# constraints and taps judged by signoff before routing
search-early: $(SEARCH_BUILD)/5_place.odb
	signoff run signoff/ibc_search.toml --early $< -j $(SEARCH_THREADS)

# the floorplan check must fail on a spoiled copy of the placed top, once for each spoiled target
search-check-bad: $(SEARCH_BUILD)/5_place.odb
	mkdir -p $(SEARCH_BUILD)/tests
	env GOOD_DB=$(abspath $<) BAD_DB=$(abspath $(SEARCH_BUILD)/tests/bad.odb) \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/top_floorplan_bad.tcl > $(SEARCH_BUILD)/tests/bad.log 2>&1
	! env CHECK_DB=$(abspath $(SEARCH_BUILD)/tests/bad.odb) openroad -no_init -no_splash -threads 1 -exit \
	  scripts/check_top_floorplan.tcl > $(SEARCH_BUILD)/tests/check_bad.log 2>&1
	for target in lane_gaps lane_orientation gap_rows pin_sides scan_chains register_bands; do \
	  grep -q "^FAIL $$target:" $(SEARCH_BUILD)/tests/check_bad.log || { echo "bad case: $$target not reported"; exit 1; }; \
	done
	grep "^FAIL\|^floorplan check" $(SEARCH_BUILD)/tests/check_bad.log

# pictures of the placed top and of its global-route overflow
SEARCH_PYTHON ?= $(or $(PYTHON_EXE),python3)

search-images: $(SEARCH_BUILD)/reports/congestion.rpt flow/ibc_search/draw_top.py
	mkdir -p $(SEARCH_BUILD)/images
	$(SEARCH_PYTHON) flow/ibc_search/draw_top.py $(SEARCH_BUILD)/reports/cells.txt $(SEARCH_BUILD)/images/place.png \
	  $< $(SEARCH_BUILD)/images/congestion.png
