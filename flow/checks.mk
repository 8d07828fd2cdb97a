# project checks that signoff does not make, each with a bad input that it must reject

CHECKS_BUILD := build/checks
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
# CHECKS_RTL can point at a snapshot of the RTL
CHECKS_RTL ?= rtl
# The routed databases only: a check whose database is missing fails rather than read an earlier stage.
CHECKS_LANE_DB ?= build/ibc_lane/6_final.odb
CHECKS_SEARCH_DB ?= build/ibc_search/6_final.odb
# netlists and parasitics as each level's whole signoff run wrote them
CHECKS_LANE_SIGNOFF ?= build/signoff/ibc_lane
CHECKS_SEARCH_SIGNOFF ?= build/signoff/ibc_search
CHECKS_THREADS ?= 2

.PHONY: checks checks-bad fourstate fourstate-bad scan-shift-lane scan-shift-bad scan-shift-top scan-shift-top-bad \
  vt-mix vt-mix-bad lane-utilisation-check lane-utilisation-bad top-floorplan flat-timing flat-timing-bad \
  port-clock port-clock-bad ir-sum ir-sum-bad

checks: fourstate scan-shift-lane scan-shift-top vt-mix lane-utilisation-check top-floorplan flat-timing port-clock \
  ir-sum
checks-bad: fourstate-bad scan-shift-bad scan-shift-top-bad vt-mix-bad lane-utilisation-bad flat-timing-bad \
  port-clock-bad ir-sum-bad

# command, log, expected message
checks_expect_failure = if $(1) > $(2) 2>&1; then echo "not detected: $(2)"; exit 1; fi; \
	grep -E -q '$(3)' $(2) || { echo "failed without '$(3)': $(2)"; exit 1; }; echo "detected: $(3)"

# four-state run of the RTL
fourstate:
	scripts/fourstate.sh $(CHECKS_BUILD)/fourstate $(CHECKS_RTL)

# copy of the RTL, sed script, expected message
define fourstate_bad_case
	rm -rf $(CHECKS_BUILD)/fourstate_bad/$(1)
	mkdir -p $(CHECKS_BUILD)/fourstate_bad/$(1)
	cp -r $(CHECKS_RTL) $(CHECKS_BUILD)/fourstate_bad/$(1)/rtl
	sed -i -f tests/cases/fourstate_$(1).sed $(CHECKS_BUILD)/fourstate_bad/$(1)/rtl/$(2)
	! cmp -s $(CHECKS_RTL)/$(2) $(CHECKS_BUILD)/fourstate_bad/$(1)/rtl/$(2)
	@$(call checks_expect_failure,scripts/fourstate.sh $(CHECKS_BUILD)/fourstate_bad/$(1)/run \
	  $(CHECKS_BUILD)/fourstate_bad/$(1)/rtl,$(CHECKS_BUILD)/fourstate_bad/$(1).log,$(3))
endef

fourstate-bad:
	$(call fourstate_bad_case,bvalid_no_reset,ibc_registers.sv,^X on s_axi_bvalid in)
	$(call fourstate_bad_case,pred_valid_no_reset,ibc_prediction.sv,^X on pred_valid in)

# scan shift through the stitched lane
scan-shift-lane:
	scripts/scan_shift.sh $(CHECKS_LANE_DB) $(CHECKS_BUILD)/scan_lane 4 ibc_lane

CHECKS_SCAN_BAD := $(CHECKS_BUILD)/scan_bad

scan-shift-bad:
	rm -rf $(CHECKS_SCAN_BAD)
	mkdir -p $(CHECKS_SCAN_BAD)
	echo 'read_db $(CHECKS_LANE_DB)' > $(CHECKS_SCAN_BAD)/write_netlist.tcl
	echo 'write_verilog $(CHECKS_SCAN_BAD)/netlist.v' >> $(CHECKS_SCAN_BAD)/write_netlist.tcl
	openroad -exit -no_init -threads 1 $(CHECKS_SCAN_BAD)/write_netlist.tcl > $(CHECKS_SCAN_BAD)/write_netlist.log 2>&1
	$(CHECKS_PYTHON) tests/cases/scan_shift_bad.py $(CHECKS_SCAN_BAD)/netlist.v $(CHECKS_SCAN_BAD)
	@$(call checks_expect_failure,scripts/scan_shift.sh $(CHECKS_SCAN_BAD)/swapped.v $(CHECKS_SCAN_BAD)/swapped 4,\
	  $(CHECKS_SCAN_BAD)/swapped.log,^FAIL chains?( [0-9]+)?:)
	@$(call checks_expect_failure,scripts/scan_shift.sh $(CHECKS_SCAN_BAD)/cut.v $(CHECKS_SCAN_BAD)/cut 4,\
	  $(CHECKS_SCAN_BAD)/cut.log,^FAIL chain [0-9]+: after [0-9]+ flops the chain reaches 0 scan inputs)
	@$(call checks_expect_failure,scripts/scan_shift.sh $(CHECKS_SCAN_BAD)/enable.v $(CHECKS_SCAN_BAD)/enable 4,\
	  $(CHECKS_SCAN_BAD)/enable.log,^chain [0-9]+: .* [1-9][0-9]* mismatches)

# scan shift through the top's eight chains, each through four lanes, with the lane's netlist from
# its views; the simulation copy holds about 45,000 cells and takes most of an hour
CHECKS_LANE_VIEWS ?= build/ibc_lane/views
CHECKS_SCAN_TOP := $(CHECKS_BUILD)/scan_top

scan-shift-top:
	SCAN_SHIFT_TIMEOUT=5400 scripts/scan_shift.sh $(CHECKS_SEARCH_DB) $(CHECKS_SCAN_TOP) 8 ibc_search \
	  $(CHECKS_LANE_VIEWS)/ibc_lane.v 4

scan-shift-top-bad:
	rm -rf $(CHECKS_SCAN_TOP)_bad
	mkdir -p $(CHECKS_SCAN_TOP)_bad
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_SEARCH_DB) $(CHECKS_SCAN_TOP)_bad/netlist.v > $(CHECKS_SCAN_TOP)_bad/write_netlist.tcl
	openroad -exit -no_init -threads 1 $(CHECKS_SCAN_TOP)_bad/write_netlist.tcl > $(CHECKS_SCAN_TOP)_bad/write_netlist.log 2>&1
	$(CHECKS_PYTHON) tests/cases/scan_shift_top_bad.py $(CHECKS_SCAN_TOP)_bad/netlist.v $(CHECKS_SCAN_TOP)_bad/bypassed.v
	@$(call checks_expect_failure,scripts/scan_shift.sh $(CHECKS_SCAN_TOP)_bad/bypassed.v $(CHECKS_SCAN_TOP)_bad/bypassed 8 \
	  ibc_search $(CHECKS_LANE_VIEWS)/ibc_lane.v 4,$(CHECKS_SCAN_TOP)_bad/bypassed.log,^FAIL chains: .g_lane.2..u_lane chain 0 is on no chain)

# SLVT share of each level
CHECKS_VT := $(CHECKS_BUILD)/vt_mix

vt-mix:
	rm -rf $(CHECKS_VT)
	mkdir -p $(CHECKS_VT)
	for level in ibc_lane ibc_search; do \
	  database=$$(if [ $$level = ibc_lane ]; then echo $(CHECKS_LANE_DB); else echo $(CHECKS_SEARCH_DB); fi); \
	  printf 'read_db %s\nwrite_verilog %s\n' $$database $(CHECKS_VT)/$$level.v > $(CHECKS_VT)/$$level.tcl; \
	  openroad -exit -no_init -threads 1 $(CHECKS_VT)/$$level.tcl > $(CHECKS_VT)/$$level.log 2>&1 \
	    || { tail -n 5 $(CHECKS_VT)/$$level.log; exit 1; }; \
	done
	status=0; \
	for level in ibc_lane ibc_search; do \
	  $(CHECKS_PYTHON) scripts/vt_mix.py $(CHECKS_VT)/$$level.v $$level || status=1; \
	done; \
	exit $$status

vt-mix-bad:
	mkdir -p $(CHECKS_VT)
	@$(call checks_expect_failure,$(CHECKS_PYTHON) scripts/vt_mix.py tests/cases/vt_mix_slvt.v fixture,\
	  $(CHECKS_BUILD)/vt_mix_bad.log,^FAIL vt_mix fixture: .* SLVT 30.0%)

# routed lane utilisation
CHECKS_LANE_FINAL ?= build/ibc_lane/6_final.odb
CHECKS_UTILISATION := $(CHECKS_BUILD)/utilisation

lane-utilisation-check:
	mkdir -p $(CHECKS_UTILISATION)
	test -f $(CHECKS_LANE_FINAL) || { echo "FAIL utilisation: no routed lane $(CHECKS_LANE_FINAL)"; exit 1; }
	LANE_INPUT=$(CHECKS_LANE_FINAL) openroad -exit -no_init -threads 1 flow/ibc_lane/utilisation.tcl \
	  > $(CHECKS_UTILISATION)/lane.log 2>&1 || { tail -n 5 $(CHECKS_UTILISATION)/lane.log; exit 1; }
	$(CHECKS_PYTHON) scripts/utilisation_check.py $(CHECKS_UTILISATION)/lane.log

lane-utilisation-bad:
	mkdir -p $(CHECKS_UTILISATION)
	@$(call checks_expect_failure,$(CHECKS_PYTHON) scripts/utilisation_check.py tests/cases/utilisation_first_pass.log,\
	  $(CHECKS_UTILISATION)/first_pass.log,^FAIL utilisation: 47.00%)
	@$(call checks_expect_failure,$(CHECKS_PYTHON) scripts/utilisation_check.py tests/cases/utilisation_unparsed.log,\
	  $(CHECKS_UTILISATION)/unparsed.log,^FAIL utilisation: unparsed line)

# top floorplan targets, the channels between lanes among them, on the final top
top-floorplan:
	env CHECK_DB=$(abspath $(CHECKS_SEARCH_DB)) openroad -no_init -no_splash -threads 1 -exit scripts/check_top_floorplan.tcl

# flat timing of the top with the eight lane netlists, a session for each mode and corner
CHECKS_FLAT := $(CHECKS_BUILD)/flat_timing

# signoff names its parasitics after the kit's corners
CHECKS_CORNERS := slow:SS fast:FF

# mode, corner, kit corner, log, lane parasitics, report folder
flat_timing_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(6) \
	FLAT_TOP_NETLIST=$(CHECKS_SEARCH_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(CHECKS_SEARCH_SIGNOFF)/parasitics/$(3).spef \
	FLAT_LANE_NETLIST=$(CHECKS_LANE_SIGNOFF)/layout/final.v FLAT_LANE_SPEF=$(5) \
	timeout 3600 sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl > $(4) 2>&1

# mode, corner, log, right after the session
# A session passes only with exit status 0 and a clean summary, so a crash or a time-out fails even
# after the summary is printed.
flat_timing_judge = code=$$?; grep -E '^(PASS|FAIL|flat_timing) ' $(3); \
	if [ $$code -gt 1 ]; then echo "FAIL flat_timing $(1) $(2): sta ended with status $$code, see $(3)"; false; \
	elif [ $$code -ne 0 ] || ! grep -q "^flat_timing $(1) $(2): 0 failed$$" $(3); then \
	  echo "FAIL flat_timing $(1) $(2), see $(3)"; false; fi

flat-timing:
	rm -rf $(CHECKS_FLAT)
	mkdir -p $(CHECKS_FLAT)
	status=0; \
	for mode in func scan_shift; do \
	  for pair in $(CHECKS_CORNERS); do \
	    corner=$${pair%:*}; kit=$${pair#*:}; log=$(CHECKS_FLAT)/$${mode}_$$corner.log; \
	    start=$$(date +%s); \
	    $(call flat_timing_run,$$mode,$$corner,$$kit,$$log,$(CHECKS_LANE_SIGNOFF)/parasitics/$$kit.spef,$(CHECKS_FLAT)/reports); \
	    $(call flat_timing_judge,$$mode,$$corner,$$log) || status=1; \
	    echo "flat_timing $$mode $$corner ran $$(( $$(date +%s) - start )) s"; \
	  done; \
	done; \
	exit $$status

# case, lane parasitics, expected message
flat_timing_bad_case = $(call checks_expect_failure,{ \
	$(call flat_timing_run,func,slow,SS,$(CHECKS_FLAT)_bad/$(1).log,$(2),$(CHECKS_FLAT)_bad/$(1)); \
	$(call flat_timing_judge,func,slow,$(CHECKS_FLAT)_bad/$(1).log); },$(CHECKS_FLAT)_bad/$(1).judge,$(3))

# The crash case prints a clean summary before it crashes, so only the exit status can fail it.
flat-timing-bad:
	rm -rf $(CHECKS_FLAT)_bad
	mkdir -p $(CHECKS_FLAT)_bad
	$(CHECKS_PYTHON) tests/cases/flat_timing_heavy_lane.py $(CHECKS_LANE_SIGNOFF)/parasitics/SS.spef $(CHECKS_FLAT)_bad/heavy.spef
	@$(call flat_timing_bad_case,heavy,$(CHECKS_FLAT)_bad/heavy.spef,^FAIL flat_timing lanes setup func slow)
	$(CHECKS_PYTHON) tests/cases/flat_timing_dropped_net.py $(CHECKS_LANE_SIGNOFF)/parasitics/SS.spef $(CHECKS_FLAT)_bad/dropped.spef
	@$(call flat_timing_bad_case,dropped,$(CHECKS_FLAT)_bad/dropped.spef,^FAIL flat_timing parasitics func slow: .*[^0-9]8 drivers unannotated)
	@$(call checks_expect_failure,{ sta -no_init -no_splash -exit tests/cases/flat_timing_freed_path_end.tcl \
	  > $(CHECKS_FLAT)_bad/crash.log 2>&1; $(call flat_timing_judge,func,slow,$(CHECKS_FLAT)_bad/crash.log); },\
	$(CHECKS_FLAT)_bad/crash.judge,^FAIL flat_timing func slow: sta ended with status 139)

# clock arrival at the lanes' clk pins, with the lane's own insertion delay from its view, against
# the top's tap and return registers beside each lane
# The window is the one that signoff holds each level's port registers to on ASAP7, 5% of the core
# period around their mean arrival, since both levels' port budgets count from that mean.
CHECKS_PORT_CLOCK := $(CHECKS_BUILD)/port_clock
CHECKS_PORT_WINDOW_PS := 44.45

# corner, kit corner, lane view, log
port_clock_run = PORT_CORNER=$(1) PORT_LANE_LIB=$(3) PORT_WINDOW_PS=$(CHECKS_PORT_WINDOW_PS) \
	PORT_TOP_NETLIST=$(CHECKS_SEARCH_SIGNOFF)/layout/final.v PORT_TOP_SPEF=$(CHECKS_SEARCH_SIGNOFF)/parasitics/$(2).spef \
	timeout 1800 sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/port_clock.tcl > $(4) 2>&1

port-clock:
	rm -rf $(CHECKS_PORT_CLOCK)
	mkdir -p $(CHECKS_PORT_CLOCK)
	status=0; \
	for pair in $(CHECKS_CORNERS); do \
	  corner=$${pair%:*}; kit=$${pair#*:}; log=$(CHECKS_PORT_CLOCK)/$$corner.log; \
	  $(call port_clock_run,$$corner,$$kit,$(CHECKS_LANE_VIEWS)/ibc_lane_$$corner.lib,$$log); \
	  grep -E '^(PASS|FAIL|port_clock) ' $$log; \
	  grep -q "^port_clock $$corner: 0 failed$$" $$log || { status=1; echo "FAIL port_clock $$corner, see $$log"; }; \
	done; \
	exit $$status

port-clock-bad:
	rm -rf $(CHECKS_PORT_CLOCK)_bad
	mkdir -p $(CHECKS_PORT_CLOCK)_bad
	$(CHECKS_PYTHON) tests/cases/port_clock_late_lane.py $(CHECKS_LANE_VIEWS)/ibc_lane_slow.lib $(CHECKS_PORT_CLOCK)_bad/late.lib
	@if $(call port_clock_run,slow,SS,$(CHECKS_PORT_CLOCK)_bad/late.lib,$(CHECKS_PORT_CLOCK)_bad/late.log); then \
	  echo "not detected: $(CHECKS_PORT_CLOCK)_bad/late.log"; exit 1; fi
	@grep -E -q '^FAIL port_clock .*u_lane slow: ' $(CHECKS_PORT_CLOCK)_bad/late.log \
	  || { echo "failed without a late lane: $(CHECKS_PORT_CLOCK)_bad/late.log"; exit 1; }
	@echo "detected: lane clocked about 200 ps after its tap registers"

# static IR drop of both levels, from their whole signoff runs
ir-sum:
	$(CHECKS_PYTHON) scripts/ir_sum.py $(CHECKS_LANE_SIGNOFF)/report.json $(CHECKS_SEARCH_SIGNOFF)/report.json

ir-sum-bad:
	mkdir -p $(CHECKS_BUILD)/ir_sum_bad
	@$(call checks_expect_failure,$(CHECKS_PYTHON) scripts/ir_sum.py tests/cases/ir_sum_lane_first_pass.json \
	  tests/cases/ir_sum_top_within.json,$(CHECKS_BUILD)/ir_sum_bad/lane_over.log,^FAIL ir_sum VDD: lane 0.526%)
	@$(call checks_expect_failure,$(CHECKS_PYTHON) scripts/ir_sum.py tests/cases/ir_sum_lane_first_pass.json \
	  tests/cases/ir_sum_top_not_run.json,$(CHECKS_BUILD)/ir_sum_bad/not_run.log,^FAIL ir_sum ibc_search: .* has no drop figure)
