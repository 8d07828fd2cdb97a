# project checks that signoff does not make, each with a bad input that it must reject

CHECKS_BUILD := build/checks
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
# CHECKS_RTL can point at a snapshot of the RTL
CHECKS_RTL ?= rtl
CHECKS_LANE_DB ?= $(firstword $(wildcard build/ibc_lane/6_final.odb) build/ibc_lane/5_place.odb)
CHECKS_SEARCH_DB ?= $(firstword $(wildcard build/ibc_search/6_final.odb) build/ibc_search/5_place.odb)

.PHONY: checks checks-bad fourstate fourstate-bad scan-shift-lane scan-shift-bad vt-mix vt-mix-bad \
  lane-utilisation-check lane-utilisation-bad

checks: fourstate scan-shift-lane vt-mix lane-utilisation-check
checks-bad: fourstate-bad scan-shift-bad vt-mix-bad lane-utilisation-bad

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
# It fails at present: the tie-off buffers of the RTL's scan_out stay in the placed lane on nets
# named like the ports, so the written netlist drives every scan_out twice. The shift itself passes.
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
