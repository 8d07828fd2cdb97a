# ibc_lane: synthesis through routing, the final layout and its timing views
# Every stage is stamped with a digest of its inputs and of the stage before it, so a stage
# reruns when the content of an input changes, whatever the file dates.

# an including makefile keeps its own default goal
lane_default_goal := $(.DEFAULT_GOAL)

LANE_BUILD := build/ibc_lane
FLOW_HOME ?= /opt/orfs/flow
LANE_THREADS ?= 4
LANE_ROUTE_THREADS ?= 8
LANE_FLOW := flow/ibc_lane
LANE_SDC := constraints/ibc_lane.sdc
# LANE_RTL_DIR can point at a snapshot of the RTL, so that a recorded run stays repeatable
LANE_RTL_DIR ?= rtl
LANE_RTL := $(LANE_RTL_DIR)/ibc_pkg.sv $(sort $(wildcard $(LANE_RTL_DIR)/ibc_lane*.sv)) \
  $(LANE_RTL_DIR)/ibc_sram_128x64.sv $(LANE_RTL_DIR)/ibc_clock_gate.sv
LANE_COMMON := flow/common/kit.tcl $(LANE_FLOW)/grid.tcl $(LANE_SDC)

# the platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# files, then settings
lane_digest = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)
LANE_KEY_SYNTH := $(call lane_digest,$(LANE_RTL) $(LANE_FLOW)/config.mk,$(LANE_DONT_USE) $(LANE_THREADS))
LANE_KEY_FLOORPLAN := $(call lane_digest,$(LANE_FLOW)/floorplan.tcl $(LANE_COMMON))-$(LANE_KEY_SYNTH)
LANE_KEY_PDN := $(call lane_digest,$(LANE_FLOW)/pdn.tcl $(LANE_COMMON))-$(LANE_KEY_FLOORPLAN)
LANE_KEY_SCAN := $(call lane_digest,$(LANE_FLOW)/scan.tcl $(LANE_COMMON))-$(LANE_KEY_PDN)
LANE_KEY_PLACE := $(call lane_digest,$(LANE_FLOW)/place.tcl $(LANE_COMMON))-$(LANE_KEY_SCAN)
LANE_KEY_CTS := $(call lane_digest,$(LANE_FLOW)/cts.tcl $(LANE_FLOW)/timing.tcl $(LANE_COMMON))-$(LANE_KEY_PLACE)
LANE_KEY_GROUTE := $(call lane_digest,$(LANE_FLOW)/groute.tcl $(LANE_FLOW)/timing.tcl $(LANE_COMMON))-$(LANE_KEY_CTS)
LANE_KEY_ROUTE := $(call lane_digest,$(LANE_FLOW)/route.tcl $(LANE_COMMON))-$(LANE_KEY_GROUTE)
LANE_KEY_FINAL := $(call lane_digest,$(LANE_FLOW)/finish.tcl $(LANE_FLOW)/timing.tcl $(LANE_COMMON))-$(LANE_KEY_ROUTE)
LANE_KEY_VIEWS := $(call lane_digest,$(LANE_FLOW)/views.tcl $(LANE_COMMON))-$(LANE_KEY_FINAL)

# OpenSTA only warns when a constraint names an object that does not exist. STA-1111, an arc of the
# fast Liberty that the slow one lacks, reads alike in sessions with both corners and is no constraint.
LANE_UNMATCHED := ^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)
LANE_NOT_CONSTRAINT := ^\[WARNING STA-1111\]

lane_stamp = $(LANE_BUILD)/stamps/$(1).$(shell echo $(2) | sha256sum | cut -c1-16)

LANE_ORFS := $(abspath $(LANE_BUILD))/orfs
LANE_YOSYS := $(LANE_ORFS)/results/asap7/ibc_lane/base/1_2_yosys.v

.PHONY: lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-cts lane-groute lane-route lane-final lane-views \
  lane-utilisation lane-picture lane-image lane-check lane-check-bad lane-place-ci

lane-synth: $(call lane_stamp,1_synth,$(LANE_KEY_SYNTH))
lane-floorplan: $(call lane_stamp,2_floorplan,$(LANE_KEY_FLOORPLAN))
lane-pdn: $(call lane_stamp,3_pdn,$(LANE_KEY_PDN))
lane-scan: $(call lane_stamp,4_scan,$(LANE_KEY_SCAN))
lane-place: $(call lane_stamp,5_place,$(LANE_KEY_PLACE))
lane-cts: $(call lane_stamp,6_cts,$(LANE_KEY_CTS))
lane-groute: $(call lane_stamp,7_groute,$(LANE_KEY_GROUTE))
lane-route: $(call lane_stamp,8_route,$(LANE_KEY_ROUTE))
lane-final: $(call lane_stamp,6_final,$(LANE_KEY_FINAL))
lane-views: $(call lane_stamp,views,$(LANE_KEY_VIEWS))

$(call lane_stamp,1_synth,$(LANE_KEY_SYNTH)):
	rm -rf $(LANE_ORFS) $(LANE_BUILD)/stamps
	mkdir -p $(LANE_BUILD)/stamps $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(LANE_FLOW)/config.mk) WORK_HOME=$(LANE_ORFS) \
	  NUM_CORES=$(LANE_THREADS) "DONT_USE_CELLS=$(LANE_DONT_USE)" LANE_RTL=$(abspath $(LANE_RTL_DIR)) $(LANE_YOSYS) \
	  > $(LANE_BUILD)/logs/1_synth.log 2>&1
	cp $(LANE_YOSYS) $(LANE_BUILD)/1_synth.v
	cp $(LANE_ORFS)/reports/asap7/ibc_lane/base/synth_stat.txt $(LANE_BUILD)/reports/1_synth_stat.txt
	touch $@

# stage name, script, input database, stamp of the stage before, script, threads if not the default
define lane_stage
$(call lane_stamp,$(1),$(LANE_KEY_$(2))): | $(4)
	rm -f $(LANE_BUILD)/stamps/$(1).* $(LANE_BUILD)/$(1).odb
	LANE_NETLIST=$(LANE_BUILD)/1_synth.v LANE_INPUT=$(3) LANE_SDC=$(LANE_SDC) \
	  LANE_DB=$(LANE_BUILD)/$(1).odb LANE_REPORTS=$(LANE_BUILD)/reports \
	  openroad -exit -no_init -threads $(or $(6),$(LANE_THREADS)) $(LANE_FLOW)/$(5) > $(LANE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/logs/$(1).log; rm -f $(LANE_BUILD)/$(1).odb; exit 1; }
	@if grep -E '$(LANE_UNMATCHED)' $(LANE_BUILD)/logs/$(1).log | grep -v -E '$(LANE_NOT_CONSTRAINT)'; then \
	  echo "$(1): a constraint matches nothing"; rm -f $(LANE_BUILD)/$(1).odb; exit 1; fi
	touch $$@
endef

$(eval $(call lane_stage,2_floorplan,FLOORPLAN,,$(call lane_stamp,1_synth,$(LANE_KEY_SYNTH)),floorplan.tcl))
$(eval $(call lane_stage,3_pdn,PDN,$(LANE_BUILD)/2_floorplan.odb,$(call lane_stamp,2_floorplan,$(LANE_KEY_FLOORPLAN)),pdn.tcl))
$(eval $(call lane_stage,4_scan,SCAN,$(LANE_BUILD)/3_pdn.odb,$(call lane_stamp,3_pdn,$(LANE_KEY_PDN)),scan.tcl))
$(eval $(call lane_stage,5_place,PLACE,$(LANE_BUILD)/4_scan.odb,$(call lane_stamp,4_scan,$(LANE_KEY_SCAN)),place.tcl))
$(eval $(call lane_stage,6_cts,CTS,$(LANE_BUILD)/5_place.odb,$(call lane_stamp,5_place,$(LANE_KEY_PLACE)),cts.tcl,$(LANE_ROUTE_THREADS)))
$(eval $(call lane_stage,7_groute,GROUTE,$(LANE_BUILD)/6_cts.odb,$(call lane_stamp,6_cts,$(LANE_KEY_CTS)),groute.tcl,$(LANE_ROUTE_THREADS)))
$(eval $(call lane_stage,8_route,ROUTE,$(LANE_BUILD)/7_groute.odb,$(call lane_stamp,7_groute,$(LANE_KEY_GROUTE)),route.tcl,$(LANE_ROUTE_THREADS)))

# final database, DEF, netlist and parasitics, then the GDS streamed by KLayout with the platform's
# layer map; the LEF paths of the generated technology count from the DEF's folder
LANE_KIT := $(FLOW_HOME)/platforms/asap7
LANE_LEFS := $(LANE_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LANE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LANE_KIT)/lef/fakeram7_128x64.lef
LANE_GDS := $(foreach vt,L R SL,$(LANE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The macro ships no GDS and stays a black box, and the DEF's 1 nm unit is read exactly into the
# technology's 0.25 nm grid. Any other warning stops the stage.
LANE_GDS_EXPECTED := LEF Cell .fakeram7_128x64. ignored|DEF UNITS does not match reader DBU

$(call lane_stamp,6_final,$(LANE_KEY_FINAL)): | $(call lane_stamp,8_route,$(LANE_KEY_ROUTE))
	rm -f $(LANE_BUILD)/stamps/6_final.* $(LANE_BUILD)/6_final.*
	LANE_INPUT=$(LANE_BUILD)/8_route.odb LANE_SDC=$(LANE_SDC) LANE_DB=$(LANE_BUILD)/6_final.odb \
	  LANE_DEF=$(LANE_BUILD)/6_final.def LANE_NETLIST_OUT=$(LANE_BUILD)/6_final.v LANE_SPEF=$(LANE_BUILD)/6_final.spef \
	  LANE_REPORTS=$(LANE_BUILD)/reports \
	  openroad -exit -no_init -threads $(LANE_ROUTE_THREADS) $(LANE_FLOW)/finish.tcl > $(LANE_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/logs/6_final.log; rm -f $(LANE_BUILD)/6_final.odb; exit 1; }
	@if grep -E '$(LANE_UNMATCHED)' $(LANE_BUILD)/logs/6_final.log | grep -v -E '$(LANE_NOT_CONSTRAINT)'; then \
	  echo "6_final: a constraint matches nothing"; rm -f $(LANE_BUILD)/6_final.odb; exit 1; fi
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_KIT)/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD) \
	  > $(LANE_BUILD)/logs/6_final_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ibc_lane -rd in_def=$(LANE_BUILD)/6_final.def \
	  -rd in_files="$(LANE_GDS)" -rd seal_file= -rd out_file=$(LANE_BUILD)/6_final.gds \
	  -rd tech_file=$(LANE_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(LANE_BUILD)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(LANE_BUILD)/logs/6_final_gds.log; exit 1; }
	@if grep -E -i '^\[?(error|warning)' $(LANE_BUILD)/logs/6_final_gds.log | grep -v -E '$(LANE_GDS_EXPECTED)'; then \
	  echo "6_final: the GDS stream reported the lines above"; rm -f $(LANE_BUILD)/6_final.gds; exit 1; fi
	touch $@

# timing views for the top, one corner a session (typical for the power and IR runs), with the
# abstract, netlist and parasitics
LANE_VIEWS := $(LANE_BUILD)/views

$(call lane_stamp,views,$(LANE_KEY_VIEWS)): | $(call lane_stamp,6_final,$(LANE_KEY_FINAL))
	rm -rf $(LANE_BUILD)/stamps/views.* $(LANE_VIEWS)
	for corner in slow fast typical; do \
	  LANE_INPUT=$(LANE_BUILD)/6_final.odb LANE_SDC=$(LANE_SDC) LANE_SPEF=$(LANE_BUILD)/6_final.spef \
	    LANE_CORNER=$$corner LANE_VIEWS=$(LANE_VIEWS) \
	    openroad -exit -no_init $(LANE_FLOW)/views.tcl > $(LANE_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(LANE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(LANE_BUILD)/6_final.v $(LANE_VIEWS)/ibc_lane.v
	cp $(LANE_BUILD)/6_final.spef $(LANE_VIEWS)/ibc_lane.spef
	touch $@

# picture of the routed lane for the run records
lane-picture: lane-final
	klayout -zz -rd gds=$(LANE_BUILD)/6_final.gds -rd out=runs/lane_route.png -r $(LANE_FLOW)/picture.py \
	  > $(LANE_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(LANE_BUILD)/logs/picture.log; exit 1; }

lane-utilisation: lane-final
	LANE_INPUT=$(LANE_BUILD)/6_final.odb openroad -exit -no_init $(LANE_FLOW)/utilisation.tcl \
	  > $(LANE_BUILD)/logs/utilisation.log 2>&1 || { tail -n 20 $(LANE_BUILD)/logs/utilisation.log; exit 1; }
	grep -E '^(utilisation|core for)' $(LANE_BUILD)/logs/utilisation.log

# picture of the placed lane
lane-image: lane-place
	LANE_BUILD=$(LANE_BUILD) \
	  openroad -exit -no_init $(LANE_FLOW)/image.tcl > $(LANE_BUILD)/logs/image.log 2>&1

# floorplan and scan targets on the placed lane
LANE_TESTS := $(LANE_BUILD)/tests

lane-check: lane-place
	CHECK_DB=$(LANE_BUILD)/5_place.odb CHECK_SETTINGS=$(LANE_FLOW)/grid.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(LANE_BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(LANE_BUILD)/logs/check_floorplan.log; exit 1; }
	grep -E '^(pass|FAIL) (utilisation|vt_mix|scan_chains)' $(LANE_BUILD)/logs/check_floorplan.log

# Each deliberately bad input must fail its check with the expected message.
# command, log, expected message
lane_expect_failure = if $(1) > $(2) 2>&1; then echo "not detected: $(2)"; exit 1; fi; \
	grep -E -q '$(3)' $(2) || { echo "failed without '$(3)': $(2)"; exit 1; }; echo "detected: $(3)"

lane-check-bad: lane-place
	mkdir -p $(LANE_TESTS)
	CHECK_SOURCE=$(LANE_BUILD)/5_place.odb CHECK_DB=$(LANE_TESTS)/rotated_macro.odb \
	  openroad -exit -no_init tests/cases/lane_rotated_macro.tcl > $(LANE_TESTS)/rotate.log 2>&1
	@$(call lane_expect_failure,CHECK_DB=$(LANE_TESTS)/rotated_macro.odb CHECK_SETTINGS=$(LANE_FLOW)/grid.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl,$(LANE_TESTS)/rotated_macro.log,^FAIL macro_orientation: bank 1)
	@$(call lane_expect_failure,CHECK_DB=$(LANE_BUILD)/5_place.odb CHECK_SETTINGS=tests/cases/lane_wrong_layer.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl,$(LANE_TESTS)/wrong_layer.log,^FAIL layer_settings)
	@$(call lane_expect_failure,CHECK_DB=$(LANE_BUILD)/5_place.odb CHECK_SDC=tests/cases/lane_no_return_budget.sdc \
	  CHECK_REPORT=$(LANE_TESTS)/no_return_budget.rpt openroad -exit -no_init tests/cases/lane_constraints.tcl,\
	  $(LANE_TESTS)/no_return_budget.log,check_setup found unconstrained)
	@CHECK_DB=$(LANE_BUILD)/5_place.odb CHECK_SDC=tests/cases/lane_unmatched.sdc CHECK_REPORT=$(LANE_TESTS)/unmatched.rpt \
	  openroad -exit -no_init tests/cases/lane_constraints.tcl > $(LANE_TESTS)/unmatched.log 2>&1; \
	  if grep -E -q '$(LANE_UNMATCHED)' $(LANE_TESTS)/unmatched.log; then echo "detected: a constraint that matches nothing"; \
	  else echo "not detected: $(LANE_TESTS)/unmatched.log"; exit 1; fi

lane-place-ci: lane-check lane-check-bad

.DEFAULT_GOAL := $(lane_default_goal)
