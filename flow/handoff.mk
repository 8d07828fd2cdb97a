# hand-off views of each level and revision, written from its routed final database
# A folder is stamped with a digest of its inputs, so it is written again when the content of an
# input changes, whatever the file dates.

# an including makefile keeps its own default goal
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF_ROOT := build/handoff
HANDOFF_REVISIONS := ibc_lane ibc_search ibc_lane_eco ibc_search_eco
HANDOFF_DB_ibc_lane ?= build/ibc_lane
HANDOFF_DB_ibc_search ?= build/ibc_search
HANDOFF_DB_ibc_lane_eco ?= build/ibc_lane_eco
HANDOFF_DB_ibc_search_eco ?= build/ibc_search_eco
# Every revision reads the checkout's constraints of its level unless HANDOFF_SDC_<revision> names others.
# The ECO top adds its revision's changes to the top's constraints.
HANDOFF_SDC_ibc_search_eco ?= constraints/ibc_search.sdc constraints/ibc_search_eco.sdc
$(foreach revision,$(HANDOFF_REVISIONS),$(eval HANDOFF_SDC_$(revision) ?= \
  constraints/$(if $(findstring ibc_search,$(revision)),ibc_search,ibc_lane).sdc))
# the lane revision whose models each top's models are written with
HANDOFF_LANE_ibc_search ?= ibc_lane
HANDOFF_LANE_ibc_search_eco ?= ibc_lane_eco
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func scan_shift
HANDOFF_THREADS ?= 1
HANDOFF_FLOW := flow/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-views handoff-bad $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff_found := $(strip $(foreach revision,$(HANDOFF_REVISIONS),$(if $(wildcard $(HANDOFF_DB_$(revision))/6_final.odb),$(revision))))

handoff: $(addprefix handoff-,$(handoff_found))
	@test -n "$(handoff_found)" || { echo "handoff: no routed database in any of \
	  $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DB_$(revision)))"; exit 1; }

handoff-ibc_search: handoff-$(HANDOFF_LANE_ibc_search)
handoff-ibc_search_eco: handoff-$(HANDOFF_LANE_ibc_search_eco)

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	+@$(MAKE) --no-print-directory handoff-views HANDOFF_DB=$(HANDOFF_DB_$*) HANDOFF_OUT=$(HANDOFF_ROOT)/$* \
	  HANDOFF_LEVEL=$(if $(findstring ibc_search,$*),ibc_search,ibc_lane) HANDOFF_SDC='$(HANDOFF_SDC_$*)' \
	  $(if $(filter ibc_search_eco,$*),HANDOFF_COSTS_TIMED=1) \
	  $(if $(HANDOFF_LANE_$*),HANDOFF_LANE_VIEWS=$(HANDOFF_ROOT)/$(HANDOFF_LANE_$*))

# Any one database folder: make handoff-views HANDOFF_DB=FOLDER HANDOFF_LEVEL=LEVEL HANDOFF_OUT=FOLDER, and
# for the top HANDOFF_LANE_VIEWS, the lane's hand-off folder.
HANDOFF_SDC ?= constraints/$(HANDOFF_LEVEL).sdc
HANDOFF_SCRIPTS := flow/handoff.mk flow/common/kit.tcl $(sort $(wildcard $(HANDOFF_FLOW)/*))

# Expected warnings: a fast arc that the slow Liberty lacks, and the macro's one Liberty read at
# each corner of a session. Any other warning or error stops the target.
HANDOFF_EXPECTED := STA-1111|STA-1140
HANDOFF_COMPLAINT := ^(\[?(WARNING|ERROR)|(Warning|Error)\b)

# files
handoff_digest = $(shell (cat $(1) 2>/dev/null; echo '$(2)') | sha256sum | cut -c1-16)
# the views of a level in a folder
handoff_views = $(addprefix $(1)/$(2),.gds .lef .v _supply.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
  _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# files that must exist and be non-empty
handoff_require = for file in $(1); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# log, command: the command must succeed and its log hold no unexpected complaint
handoff_run = $(2) > $(1) 2>&1 || { tail -n 20 $(1); echo "handoff: failed, see $(1)"; exit 1; }; \
	if grep -E '$(HANDOFF_COMPLAINT)' $(1) | grep -v -E '$(HANDOFF_EXPECTED)'; then \
	  echo "handoff: the lines above, in $(1)"; exit 1; fi

# level, netlist, SDC, lane views, log: each constraint reads back onto the netlist without a warning
handoff_readback = $(call handoff_run,$(5),HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(2) HANDOFF_READ_SDC=$(3) \
	HANDOFF_LANE_VIEWS=$(4) sta -no_init -no_splash -threads 1 -exit $(HANDOFF_FLOW)/readback.tcl)

# GDS, abstract, netlist, level, log: one top cell drawn to the outline, and a pin for every port
handoff_check_views = $(call handoff_run,$(5),$(HANDOFF_PYTHON) $(HANDOFF_FLOW)/check_views.py $(1) $(2) $(3) $(4))

# parasitics of one corner, of another: the same but for the date
handoff_same_parasitics = cmp -s <(grep -v '^\*DATE' $(1)) <(grep -v '^\*DATE' $(2)) \
	|| { echo "handoff: $(2) differs from $(1) beyond its date"; exit 1; }

# constraints, mode: scan_en held as the mode wants it
handoff_mode_case = value=$$(if [ $(2) = scan_shift ]; then echo 1; else echo 0; fi); \
	grep -q -x "set_case_analysis $$value \[get_ports {scan_en}\]" $(1) \
	  || { echo "handoff: $(1) does not hold scan_en at $$value"; exit 1; }

ifdef HANDOFF_DB
HANDOFF_LANE_LIBS := $(if $(HANDOFF_LANE_VIEWS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/ibc_lane_$(corner).lib))
HANDOFF_INPUTS := $(HANDOFF_DB)/6_final.odb $(HANDOFF_DB)/6_final.gds $(HANDOFF_SDC) $(HANDOFF_LANE_LIBS)
HANDOFF_KEY := $(call handoff_digest,$(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS),$(HANDOFF_LEVEL))
HANDOFF_STAMP := $(HANDOFF_OUT)/stamps/views.$(HANDOFF_KEY)
HANDOFF_VIEWS := $(call handoff_views,$(HANDOFF_OUT),$(HANDOFF_LEVEL))
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_NETLIST := $(HANDOFF_OUT)/$(HANDOFF_LEVEL).v
handoff_session = HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_INPUT=$(HANDOFF_DB)/6_final.odb HANDOFF_OUT=$(HANDOFF_OUT) \
	HANDOFF_SDC='$(HANDOFF_SDC)' HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS)

handoff-views: $(HANDOFF_STAMP)
	@$(call handoff_require,$(HANDOFF_VIEWS))
	@echo "handoff: $(HANDOFF_LEVEL) from $(HANDOFF_DB) in $(HANDOFF_OUT)"

$(HANDOFF_STAMP):
	@test -n "$(filter ibc_lane ibc_search,$(HANDOFF_LEVEL))" || { echo "handoff: unknown level '$(HANDOFF_LEVEL)'"; exit 1; }
	@test -n "$(HANDOFF_OUT)" || { echo "handoff: no HANDOFF_OUT"; exit 1; }
	@test -n "$(HANDOFF_LANE_LIBS)$(filter ibc_lane,$(HANDOFF_LEVEL))" || { echo "handoff: a top needs HANDOFF_LANE_VIEWS"; exit 1; }
	@$(call handoff_require,$(HANDOFF_INPUTS))
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_OUT)/stamps
	cp $(HANDOFF_DB)/6_final.gds $(HANDOFF_OUT)/$(HANDOFF_LEVEL).gds
	@$(call handoff_run,$(HANDOFF_LOGS)/abstract.log,$(handoff_session) \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_FLOW)/abstract.tcl)
	@$(call handoff_check_views,$(HANDOFF_OUT)/$(HANDOFF_LEVEL).gds,$(HANDOFF_OUT)/$(HANDOFF_LEVEL).lef,$(HANDOFF_NETLIST),$(HANDOFF_LEVEL),$(HANDOFF_LOGS)/views.log)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,$(HANDOFF_LOGS)/$$corner.log,$(handoff_session) HANDOFF_CORNER=$$corner \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_FLOW)/corner.tcl); \
	done
# every corner's extraction reads the same rules, so the parasitics may differ only in their date
	@for corner in $(filter-out slow,$(HANDOFF_CORNERS)); do \
	  $(call handoff_same_parasitics,$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_slow.spef,$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$corner.spef); \
	done
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,$(HANDOFF_LOGS)/$$mode.log,$(handoff_session) HANDOFF_MODE=$$mode \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_FLOW)/mode.tcl); \
	  $(call handoff_readback,$(HANDOFF_LEVEL),$(HANDOFF_NETLIST),$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$mode.sdc,$(HANDOFF_LANE_VIEWS),$(HANDOFF_LOGS)/readback_$$mode.log); \
	  $(call handoff_mode_case,$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$mode.sdc,$$mode); \
	  $(if $(HANDOFF_COSTS_TIMED),$(call handoff_costs_timed,$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$mode.sdc);) \
	done
	@$(call handoff_require,$(HANDOFF_VIEWS))
	cd $(HANDOFF_OUT) && sha256sum $(notdir $(HANDOFF_VIEWS)) > views.sha256
	printf '%s\n' 'level $(HANDOFF_LEVEL)' 'database $(HANDOFF_DB)/6_final.odb' \
	  "database sha256 $$(sha256sum < $(HANDOFF_DB)/6_final.odb | cut -c1-64)" \
	  "commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain -- Makefile flow constraints)" || echo ', with local changes')" \
	  > $(HANDOFF_OUT)/source.txt
	touch $@
else
handoff-views:
	@echo "handoff-views: give HANDOFF_DB, HANDOFF_LEVEL and HANDOFF_OUT"; exit 1
endif

# bad inputs, each of which must stop its target or check with the expected message
HANDOFF_BAD := build/handoff_bad
HANDOFF_BAD_NETLIST := tests/cases/handoff_readback.v
# constraints: no lane cost bit held constant, since the ECO lanes drive every one
handoff_costs_timed = ! grep -E 'set_case_analysis .*ret_cost' $(1) \
	|| { echo "handoff: $(1) holds lane cost bits constant"; exit 1; }

# names a port that the netlist lacks, and holds no scan_en
HANDOFF_BAD_SDC := tests/cases/handoff_unmatched.sdc
HANDOFF_BAD_LEF := tests/cases/handoff_short.lef

# command, log, expected message
handoff_expect_failure = if ( $(1) ) > $(2) 2>&1; then echo "not detected: $(2)"; exit 1; fi; \
	grep -E -q '$(3)' $(2) || { echo "failed without '$(3)': $(2)"; exit 1; }; echo "detected: $(3)"

handoff_bad_views = $(MAKE) --no-print-directory handoff-views HANDOFF_LEVEL=ibc_lane HANDOFF_DB=$(HANDOFF_BAD)/$(1) \
	HANDOFF_OUT=$(HANDOFF_BAD)/$(1)_views

handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/empty $(HANDOFF_BAD)/garbage $(HANDOFF_BAD)/partial
	touch $(HANDOFF_BAD)/empty/6_final.odb $(HANDOFF_BAD)/empty/6_final.gds
	echo 'not a database' > $(HANDOFF_BAD)/garbage/6_final.odb
	echo 'not a stream' > $(HANDOFF_BAD)/garbage/6_final.gds
	for file in $(notdir $(call handoff_views,$(HANDOFF_BAD)/partial,ibc_lane)); do \
	  echo x > $(HANDOFF_BAD)/partial/$$file; done
	: > $(HANDOFF_BAD)/partial/ibc_lane_fast.lib
	$(HANDOFF_PYTHON) tests/cases/handoff_stream.py $(HANDOFF_BAD)/lane.gds ibc_lane 10 10
	printf '%s\n' '*DATE "one"' '*D_NET a 0.1' > $(HANDOFF_BAD)/slow.spef
	printf '%s\n' '*DATE "two"' '*D_NET a 0.2' > $(HANDOFF_BAD)/fast.spef
	@$(call handoff_expect_failure,$(MAKE) --no-print-directory handoff \
	  $(foreach revision,$(HANDOFF_REVISIONS),HANDOFF_DB_$(revision)=$(HANDOFF_BAD)/missing),\
	  $(HANDOFF_BAD)/none.log,^handoff: no routed database in any of)
	@$(call handoff_expect_failure,$(call handoff_bad_views,missing),\
	  $(HANDOFF_BAD)/missing.log,^handoff: $(HANDOFF_BAD)/missing/6_final.odb is missing or empty)
	@$(call handoff_expect_failure,$(call handoff_bad_views,empty),\
	  $(HANDOFF_BAD)/empty.log,^handoff: $(HANDOFF_BAD)/empty/6_final.odb is missing or empty)
	@$(call handoff_expect_failure,$(call handoff_bad_views,garbage),\
	  $(HANDOFF_BAD)/garbage.log,database file is not an OpenDB Database)
	@$(call handoff_expect_failure,$(call handoff_require,$(call handoff_views,$(HANDOFF_BAD)/partial,ibc_lane)),\
	  $(HANDOFF_BAD)/partial.log,^handoff: $(HANDOFF_BAD)/partial/ibc_lane_fast.lib is missing or empty)
	@$(call handoff_expect_failure,$(call handoff_readback,ibc_lane,$(HANDOFF_BAD_NETLIST),$(HANDOFF_BAD_SDC),,$(HANDOFF_BAD)/readback.log),\
	  $(HANDOFF_BAD)/unmatched.log,^Warning [0-9]+: .* not found)
	@$(call handoff_expect_failure,$(call handoff_mode_case,$(HANDOFF_BAD_SDC),func),\
	  $(HANDOFF_BAD)/mode.log,^handoff: .* does not hold scan_en at 0)
	@$(call handoff_expect_failure,$(call handoff_costs_timed,tests/cases/handoff_cost_constant.sdc),\
	  $(HANDOFF_BAD)/costs.log,^handoff: .* holds lane cost bits constant)
	@$(call handoff_expect_failure,$(call handoff_same_parasitics,$(HANDOFF_BAD)/slow.spef,$(HANDOFF_BAD)/fast.spef),\
	  $(HANDOFF_BAD)/parasitics.log,^handoff: .*fast.spef differs from .*slow.spef beyond its date)
	@$(call handoff_expect_failure,$(call handoff_check_views,$(HANDOFF_BAD)/lane.gds,$(HANDOFF_BAD_LEF),$(HANDOFF_BAD_NETLIST),ibc_search,$(HANDOFF_BAD)/top_cell_run.log),\
	  $(HANDOFF_BAD)/top_cell.log,top cells \[.ibc_lane.\]. expected ibc_search)
	@$(call handoff_expect_failure,$(call handoff_check_views,$(HANDOFF_BAD)/lane.gds,$(HANDOFF_BAD_LEF),$(HANDOFF_BAD_NETLIST),ibc_lane,$(HANDOFF_BAD)/outline_run.log),\
	  $(HANDOFF_BAD)/outline.log,10.000 x 10.000 um drawn. outline 12.0 x 10.0 um)
	@$(call handoff_expect_failure,$(call handoff_check_views,$(HANDOFF_BAD)/lane.gds,$(HANDOFF_BAD_LEF),$(HANDOFF_BAD_NETLIST),ibc_lane,$(HANDOFF_BAD)/pins_run.log),\
	  $(HANDOFF_BAD)/pins.log,no pin for port ret_cost)

.DEFAULT_GOAL := $(handoff_default_goal)
