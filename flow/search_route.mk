# ibc_search: clock tree, global and detailed routing, the final layout and its GDS
# Every stage is stamped with a digest of its inputs and of the stage before it, so a stage
# reruns when the content of an input changes, whatever the file dates. The chain starts from the
# content of the placed top.

# an including makefile keeps its own default goal
search_route_default_goal := $(.DEFAULT_GOAL)

SEARCH_BUILD ?= build/ibc_search
SEARCH_LANE_VIEWS ?= build/ibc_lane/views
SEARCH_LANE_GDS ?= build/ibc_lane/6_final.gds
FLOW_HOME ?= /opt/orfs/flow
SEARCH_ROUTE_THREADS ?= 8
SEARCH_CONGESTION_ITERATIONS ?= 20
SEARCH_ROUTE_ITERATIONS ?= 24
# setup margins of the two timing ECO rounds, in ps
# The detailed route after a round reads the worst paths through the centre 20 to 40 ps worse
# than the round's repair leaves them, since every net is routed again from its guides, so the
# last round repairs with a margin inside that range.
SEARCH_ECO_SETUP_MARGIN ?= 5
SEARCH_ECO_SETUP_MARGIN_2 ?= 30
SEARCH_FLOW := flow/ibc_search
SEARCH_ROUTE_SDC := constraints/ibc_search.sdc
SEARCH_ROUTE_COMMON := flow/common/kit.tcl flow/ibc_lane/timing.tcl $(SEARCH_ROUTE_SDC) \
  $(SEARCH_LANE_VIEWS)/ibc_lane_slow.lib $(SEARCH_LANE_VIEWS)/ibc_lane_fast.lib

# files, then settings
search_digest = $(shell (cat $(1) 2>/dev/null; echo '$(2)') | sha256sum | cut -c1-16)
SEARCH_KEY_CTS := $(call search_digest,$(SEARCH_FLOW)/cts.tcl $(SEARCH_ROUTE_COMMON) $(SEARCH_BUILD)/5_place.odb,)
SEARCH_KEY_GROUTE := $(call search_digest,$(SEARCH_FLOW)/groute_repair.tcl $(SEARCH_ROUTE_COMMON),$(SEARCH_CONGESTION_ITERATIONS))-$(SEARCH_KEY_CTS)
SEARCH_KEY_ROUTE := $(call search_digest,$(SEARCH_FLOW)/route.tcl,$(SEARCH_ROUTE_ITERATIONS))-$(SEARCH_KEY_GROUTE)
SEARCH_KEY_EXTRACT := $(call search_digest,$(SEARCH_FLOW)/finish.tcl $(SEARCH_ROUTE_COMMON),)-$(SEARCH_KEY_ROUTE)
SEARCH_KEY_ECO := $(call search_digest,$(SEARCH_FLOW)/eco_timing.tcl $(SEARCH_FLOW)/reroute.tcl $(SEARCH_ROUTE_COMMON),$(SEARCH_ROUTE_ITERATIONS) $(SEARCH_ECO_SETUP_MARGIN) 0)-$(SEARCH_KEY_EXTRACT)
SEARCH_KEY_EXTRACT_2 := $(call search_digest,$(SEARCH_FLOW)/finish.tcl $(SEARCH_ROUTE_COMMON),)-$(SEARCH_KEY_ECO)
SEARCH_KEY_ECO_2 := $(call search_digest,$(SEARCH_FLOW)/eco_timing.tcl $(SEARCH_FLOW)/reroute.tcl $(SEARCH_ROUTE_COMMON),$(SEARCH_ROUTE_ITERATIONS) $(SEARCH_ECO_SETUP_MARGIN_2) 1)-$(SEARCH_KEY_EXTRACT_2)
SEARCH_KEY_EXTRACT_3 := $(call search_digest,$(SEARCH_FLOW)/finish.tcl $(SEARCH_ROUTE_COMMON),)-$(SEARCH_KEY_ECO_2)
SEARCH_KEY_SWAP := $(call search_digest,$(SEARCH_FLOW)/vt_swap.tcl $(SEARCH_ROUTE_COMMON),)-$(SEARCH_KEY_EXTRACT_3)
SEARCH_KEY_FINAL := $(call search_digest,$(SEARCH_FLOW)/finish.tcl $(SEARCH_ROUTE_COMMON) \
  $(SEARCH_LANE_VIEWS)/ibc_lane.lef $(SEARCH_LANE_GDS),)-$(SEARCH_KEY_SWAP)

# OpenSTA only warns when a constraint names an object that does not exist. STA-1111, an arc of the
# fast Liberty that the slow one lacks, reads alike in sessions with both corners and is no constraint.
SEARCH_UNMATCHED := ^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)
SEARCH_NOT_CONSTRAINT := ^\[WARNING STA-1111\]

search_stamp = $(SEARCH_BUILD)/stamps/$(1).$(shell echo $(2) | sha256sum | cut -c1-16)

.PHONY: search-cts search-route search-eco-timing search-final search-picture search-route-stages

# The keys hold the placed top's content, which make reads as it starts. On a clean build the
# placed top does not exist yet, and the stamps took names that the next make did not find, so
# the route stages are built by a second make once placement is done.
search-cts search-route search-eco-timing search-final: search-place
	$(MAKE) --no-print-directory search-route-stages SEARCH_ROUTE_GOAL=$@

search_goal_stamp_search-cts = $(call search_stamp,6_cts,$(SEARCH_KEY_CTS))
search_goal_stamp_search-route = $(call search_stamp,8_route,$(SEARCH_KEY_ROUTE))
search_goal_stamp_search-eco-timing = $(call search_stamp,9_eco_2,$(SEARCH_KEY_ECO_2))
search_goal_stamp_search-final = $(call search_stamp,6_final,$(SEARCH_KEY_FINAL))
search-route-stages: $(search_goal_stamp_$(SEARCH_ROUTE_GOAL))

# stage name, key, input database, stamp of the stage before, script
define search_route_stage
$(call search_stamp,$(1),$(SEARCH_KEY_$(2))): | $(4)
	rm -f $(SEARCH_BUILD)/stamps/$(1).* $(SEARCH_BUILD)/$(1).odb
	mkdir -p $(SEARCH_BUILD)/stamps $(SEARCH_BUILD)/logs $(SEARCH_BUILD)/reports
	SEARCH_INPUT=$(3) SEARCH_DB=$(SEARCH_BUILD)/$(1).odb SEARCH_REPORTS=$(SEARCH_BUILD)/reports \
	  SEARCH_SDC=$(SEARCH_ROUTE_SDC) LANE_VIEWS=$(SEARCH_LANE_VIEWS) \
	  SEARCH_CONGESTION_ITERATIONS=$(SEARCH_CONGESTION_ITERATIONS) SEARCH_ROUTE_ITERATIONS=$(SEARCH_ROUTE_ITERATIONS) \
	  openroad -exit -no_init -threads $(SEARCH_ROUTE_THREADS) $(SEARCH_FLOW)/$(5) > $(SEARCH_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(SEARCH_BUILD)/logs/$(1).log; exit 1; }
	@if grep -E '$(SEARCH_UNMATCHED)' $(SEARCH_BUILD)/logs/$(1).log | grep -v -E '$(SEARCH_NOT_CONSTRAINT)'; then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
	touch $$@
endef

$(eval $(call search_route_stage,6_cts,CTS,$(SEARCH_BUILD)/5_place.odb,$(SEARCH_BUILD)/5_place.odb,cts.tcl))
$(eval $(call search_route_stage,7_groute,GROUTE,$(SEARCH_BUILD)/6_cts.odb,$(call search_stamp,6_cts,$(SEARCH_KEY_CTS)),groute_repair.tcl))
$(eval $(call search_route_stage,8_route,ROUTE,$(SEARCH_BUILD)/7_groute.odb,$(call search_stamp,7_groute,$(SEARCH_KEY_GROUTE)),route.tcl))

# The timing ECO repairs the routed top on its own extracted parasitics and routes the nets that
# it changed, in two rounds. The first round's new nets go round the centre gap's congestion, and
# the second repairs them on their own extracted values. Each round's input is extracted first.
# stage name, key, input database, stamp of the stage before
define search_extract_stage
$(call search_stamp,$(1),$(SEARCH_KEY_$(2))): | $(4)
	rm -f $(SEARCH_BUILD)/stamps/$(1).* $(SEARCH_BUILD)/$(1).*
	mkdir -p $(SEARCH_BUILD)/reports/$(1)
	SEARCH_INPUT=$(3) SEARCH_SDC=$(SEARCH_ROUTE_SDC) LANE_VIEWS=$(SEARCH_LANE_VIEWS) \
	  SEARCH_DB=$(SEARCH_BUILD)/$(1).odb SEARCH_DEF=$(SEARCH_BUILD)/$(1).def \
	  SEARCH_NETLIST=$(SEARCH_BUILD)/$(1).v SEARCH_SPEF=$(SEARCH_BUILD)/$(1).spef \
	  SEARCH_REPORTS=$(SEARCH_BUILD)/reports/$(1) \
	  openroad -exit -no_init -threads $(SEARCH_ROUTE_THREADS) $(SEARCH_FLOW)/finish.tcl > $(SEARCH_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(SEARCH_BUILD)/logs/$(1).log; exit 1; }
	touch $$@
endef

# stage name, key, extracted stage before, stamp of that stage, setup margin, clock offsets (0 or 1)
define search_eco_stage
$(call search_stamp,$(1),$(SEARCH_KEY_$(2))): | $(4)
	rm -f $(SEARCH_BUILD)/stamps/$(1).* $(SEARCH_BUILD)/$(1).odb
	mkdir -p $(SEARCH_BUILD)/reports/$(1)
	SEARCH_INPUT=$(SEARCH_BUILD)/$(3).odb SEARCH_SPEF=$(SEARCH_BUILD)/$(3).spef SEARCH_DB=$(SEARCH_BUILD)/$(1).odb \
	  SEARCH_REPORTS=$(SEARCH_BUILD)/reports/$(1) SEARCH_SDC=$(SEARCH_ROUTE_SDC) LANE_VIEWS=$(SEARCH_LANE_VIEWS) \
	  SEARCH_ROUTE_ITERATIONS=$(SEARCH_ROUTE_ITERATIONS) SEARCH_SETUP_MARGIN=$(5) SEARCH_CLOCK_OFFSETS=$(6) \
	  openroad -exit -no_init -threads $(SEARCH_ROUTE_THREADS) $(SEARCH_FLOW)/eco_timing.tcl > $(SEARCH_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(SEARCH_BUILD)/logs/$(1).log; exit 1; }
	@if grep -E '$(SEARCH_UNMATCHED)' $(SEARCH_BUILD)/logs/$(1).log | grep -v -E '$(SEARCH_NOT_CONSTRAINT)'; then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
	grep -E '^(eco|reroute):' $(SEARCH_BUILD)/logs/$(1).log
	touch $$@
endef

$(eval $(call search_extract_stage,8_extract,EXTRACT,$(SEARCH_BUILD)/8_route.odb,$(call search_stamp,8_route,$(SEARCH_KEY_ROUTE))))
$(eval $(call search_eco_stage,9_eco,ECO,8_extract,$(call search_stamp,8_extract,$(SEARCH_KEY_EXTRACT)),$(SEARCH_ECO_SETUP_MARGIN),0))
$(eval $(call search_extract_stage,9_extract,EXTRACT_2,$(SEARCH_BUILD)/9_eco.odb,$(call search_stamp,9_eco,$(SEARCH_KEY_ECO))))
$(eval $(call search_eco_stage,9_eco_2,ECO_2,9_extract,$(call search_stamp,9_extract,$(SEARCH_KEY_EXTRACT_2)),$(SEARCH_ECO_SETUP_MARGIN_2),1))
$(eval $(call search_extract_stage,9_extract_3,EXTRACT_3,$(SEARCH_BUILD)/9_eco_2.odb,$(call search_stamp,9_eco_2,$(SEARCH_KEY_ECO_2))))

# The last paths below the setup target take faster threshold flavours of the same cells, which
# keeps every wire as routed.
$(call search_stamp,9_swap,$(SEARCH_KEY_SWAP)): | $(call search_stamp,9_extract_3,$(SEARCH_KEY_EXTRACT_3))
	rm -f $(SEARCH_BUILD)/stamps/9_swap.* $(SEARCH_BUILD)/9_swap.odb
	mkdir -p $(SEARCH_BUILD)/reports/9_swap
	SEARCH_INPUT=$(SEARCH_BUILD)/9_extract_3.odb SEARCH_SPEF=$(SEARCH_BUILD)/9_extract_3.spef \
	  SEARCH_DB=$(SEARCH_BUILD)/9_swap.odb SEARCH_REPORTS=$(SEARCH_BUILD)/reports/9_swap \
	  SEARCH_SDC=$(SEARCH_ROUTE_SDC) LANE_VIEWS=$(SEARCH_LANE_VIEWS) SEARCH_SWAP_CLOCKS=1 \
	  openroad -exit -no_init -threads $(SEARCH_ROUTE_THREADS) $(SEARCH_FLOW)/vt_swap.tcl > $(SEARCH_BUILD)/logs/9_swap.log 2>&1 \
	  || { tail -n 20 $(SEARCH_BUILD)/logs/9_swap.log; exit 1; }
	@if grep -E '$(SEARCH_UNMATCHED)' $(SEARCH_BUILD)/logs/9_swap.log | grep -v -E '$(SEARCH_NOT_CONSTRAINT)'; then \
	  echo "9_swap: a constraint matches nothing"; exit 1; fi
	grep -E '^swap:' $(SEARCH_BUILD)/logs/9_swap.log
	touch $@

# final database, DEF, netlist and parasitics, then the GDS streamed by KLayout with the lanes'
# own GDS merged in; the LEF paths of the generated technology count from the DEF's folder
SEARCH_KIT := $(FLOW_HOME)/platforms/asap7
SEARCH_LEFS := $(SEARCH_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SEARCH_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SEARCH_LANE_VIEWS)/ibc_lane.lef
SEARCH_GDS := $(foreach vt,L R SL,$(SEARCH_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SEARCH_LANE_GDS)
# The lanes' macros ship no GDS and stay empty cells, the DEF's 1 nm unit is read exactly into the
# technology's 0.25 nm grid, and the M6 keep-outs beside the lanes are routing blockages with no
# mask layer. Any other warning stops the stage.
SEARCH_GDS_EXPECTED := LEF Cell .fakeram7_128x64. ignored|DEF UNITS does not match reader DBU|No mapping for layer .M6., purpose .BLK.

$(call search_stamp,6_final,$(SEARCH_KEY_FINAL)): | $(call search_stamp,9_swap,$(SEARCH_KEY_SWAP))
	rm -f $(SEARCH_BUILD)/stamps/6_final.* $(SEARCH_BUILD)/6_final.*
	SEARCH_INPUT=$(SEARCH_BUILD)/9_swap.odb SEARCH_SDC=$(SEARCH_ROUTE_SDC) LANE_VIEWS=$(SEARCH_LANE_VIEWS) \
	  SEARCH_DB=$(SEARCH_BUILD)/6_final.odb SEARCH_DEF=$(SEARCH_BUILD)/6_final.def \
	  SEARCH_NETLIST=$(SEARCH_BUILD)/6_final.v SEARCH_SPEF=$(SEARCH_BUILD)/6_final.spef \
	  SEARCH_REPORTS=$(SEARCH_BUILD)/reports \
	  openroad -exit -no_init -threads $(SEARCH_ROUTE_THREADS) $(SEARCH_FLOW)/finish.tcl > $(SEARCH_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -n 20 $(SEARCH_BUILD)/logs/6_final.log; rm -f $(SEARCH_BUILD)/6_final.odb; exit 1; }
	@if grep -E '$(SEARCH_UNMATCHED)' $(SEARCH_BUILD)/logs/6_final.log | grep -v -E '$(SEARCH_NOT_CONSTRAINT)'; then \
	  echo "6_final: a constraint matches nothing"; rm -f $(SEARCH_BUILD)/6_final.odb; exit 1; fi
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SEARCH_KIT)/KLayout/asap7.lyt \
	  --output $(SEARCH_BUILD)/klayout.lyt --lef-files $(SEARCH_LEFS) --reference-dir $(SEARCH_BUILD) \
	  > $(SEARCH_BUILD)/logs/6_final_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ibc_search -rd in_def=$(SEARCH_BUILD)/6_final.def \
	  -rd in_files="$(SEARCH_GDS)" -rd seal_file= -rd out_file=$(SEARCH_BUILD)/6_final.gds \
	  -rd tech_file=$(SEARCH_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(SEARCH_BUILD)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(SEARCH_BUILD)/logs/6_final_gds.log; exit 1; }
	@if grep -E -i '^\[?(error|warning)' $(SEARCH_BUILD)/logs/6_final_gds.log | grep -v -E '$(SEARCH_GDS_EXPECTED)'; then \
	  echo "6_final: the GDS stream reported the lines above"; rm -f $(SEARCH_BUILD)/6_final.gds; exit 1; fi
	touch $@

# picture of the routed top for the run records: signal wiring over the cells, supply straps hidden
search-picture: search-final
	printf '%s\n' 'read_db $(SEARCH_BUILD)/6_final.odb' \
	  'save_image -width 1800 -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/top_route.png' \
	  | QT_QPA_PLATFORM=offscreen openroad -no_init -exit > $(SEARCH_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(SEARCH_BUILD)/logs/picture.log; exit 1; }
	test -s runs/top_route.png

.DEFAULT_GOAL := $(search_route_default_goal)
