export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = ibc_search
export PLATFORM = asap7

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/ibc_pkg.sv \
  $(filter-out %/ibc_pkg.sv %/ibc_sram_128x64.sv $(wildcard $(PROJECT_ROOT)/rtl/ibc_lane*.sv),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ibc_search.sdc
export SYNTH_HDL_FRONTEND = slang

# lanes enter as a hardened block, by their abstract and views
export LANE_VIEWS ?= $(PROJECT_ROOT)/build/ibc_lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/ibc_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/ibc_lane_slow.lib

# synthesis at the slow corner, mapped by ABC's area script
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_AREA = 1
export ADDER_MAP_FILE :=
