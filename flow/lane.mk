# ibc_lane: synthesis through global placement
# Every stage is stamped with a digest of its inputs and of the stage before it, so a stage
# reruns when the content of an input changes, whatever the file dates.

LANE_BUILD := build/ibc_lane
LANE_THREADS ?= 4
LANE_FLOW := flow/ibc_lane
LANE_SDC := constraints/ibc_lane.sdc
LANE_RTL := rtl/ibc_pkg.sv $(sort $(wildcard rtl/ibc_lane*.sv)) rtl/ibc_sram_128x64.sv rtl/ibc_clock_gate.sv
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

lane_stamp = $(LANE_BUILD)/stamps/$(1).$(shell echo $(2) | sha256sum | cut -c1-16)

LANE_ORFS := $(abspath $(LANE_BUILD))/orfs
LANE_YOSYS := $(LANE_ORFS)/results/asap7/ibc_lane/base/1_2_yosys.v

.PHONY: lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-check lane-check-bad lane-place-ci

lane-synth: $(call lane_stamp,1_synth,$(LANE_KEY_SYNTH))
lane-floorplan: $(call lane_stamp,2_floorplan,$(LANE_KEY_FLOORPLAN))
lane-pdn: $(call lane_stamp,3_pdn,$(LANE_KEY_PDN))
lane-scan: $(call lane_stamp,4_scan,$(LANE_KEY_SCAN))
lane-place: $(call lane_stamp,5_place,$(LANE_KEY_PLACE))

$(call lane_stamp,1_synth,$(LANE_KEY_SYNTH)):
	rm -rf $(LANE_ORFS) $(LANE_BUILD)/stamps
	mkdir -p $(LANE_BUILD)/stamps $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(LANE_FLOW)/config.mk) WORK_HOME=$(LANE_ORFS) \
	  NUM_CORES=$(LANE_THREADS) "DONT_USE_CELLS=$(LANE_DONT_USE)" $(LANE_YOSYS) \
	  > $(LANE_BUILD)/logs/1_synth.log 2>&1
	cp $(LANE_YOSYS) $(LANE_BUILD)/1_synth.v
	cp $(LANE_ORFS)/reports/asap7/ibc_lane/base/synth_stat.txt $(LANE_BUILD)/reports/1_synth_stat.txt
	touch $@

# stage name, script, input database, stamp of the stage before
define lane_stage
$(call lane_stamp,$(1),$(LANE_KEY_$(2))): | $(4)
	rm -f $(LANE_BUILD)/stamps/$(1).* $(LANE_BUILD)/$(1).odb
	LANE_NETLIST=$(LANE_BUILD)/1_synth.v LANE_INPUT=$(3) LANE_SDC=$(LANE_SDC) \
	  LANE_DB=$(LANE_BUILD)/$(1).odb LANE_REPORTS=$(LANE_BUILD)/reports \
	  openroad -exit -no_init -threads $(LANE_THREADS) $(LANE_FLOW)/$(5) > $(LANE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/logs/$(1).log; rm -f $(LANE_BUILD)/$(1).odb; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LANE_BUILD)/logs/$(1).log; then \
	  echo "$(1): a constraint matches nothing"; rm -f $(LANE_BUILD)/$(1).odb; exit 1; fi
	touch $$@
endef

$(eval $(call lane_stage,2_floorplan,FLOORPLAN,,$(call lane_stamp,1_synth,$(LANE_KEY_SYNTH)),floorplan.tcl))
$(eval $(call lane_stage,3_pdn,PDN,$(LANE_BUILD)/2_floorplan.odb,$(call lane_stamp,2_floorplan,$(LANE_KEY_FLOORPLAN)),pdn.tcl))
$(eval $(call lane_stage,4_scan,SCAN,$(LANE_BUILD)/3_pdn.odb,$(call lane_stamp,3_pdn,$(LANE_KEY_PDN)),scan.tcl))
$(eval $(call lane_stage,5_place,PLACE,$(LANE_BUILD)/4_scan.odb,$(call lane_stamp,4_scan,$(LANE_KEY_SCAN)),place.tcl))
