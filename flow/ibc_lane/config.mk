LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = ibc_lane
export DESIGN_NICKNAME = ibc_lane
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# sources
LANE_RTL ?= $(LANE_ROOT)/rtl
export VERILOG_FILES = $(wildcard $(LANE_RTL)/ibc_pkg.sv) \
                       $(sort $(wildcard $(LANE_RTL)/ibc_lane*.sv)) \
                       $(LANE_RTL)/ibc_sram_128x64.sv \
                       $(LANE_RTL)/ibc_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LANE_ROOT)/constraints/ibc_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
