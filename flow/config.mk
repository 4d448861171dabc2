# Bluebell-RB flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

# Design
export PLATFORM = asap7
export DESIGN_NAME = bluebell_rb
export VERILOG_FILES = $(RTL_DIR)/bluebell_pkg.sv $(filter-out %/bluebell_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export DIE_AREA = 0 0 320 255
export CORE_AREA = 1.08 1.08 318.87 253.8
export NOTCH_AREA = 208 153 320 255
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros
export BANK_ARRAY_AREA = 18 75 205 253
export BANK_CHANNEL = 24
export BANK_ROW_SPACING = 6
export BUFFER_COLUMN_AREA = 258 32 266.36 151
export MACRO_ROW_HALO = 2

# Pins
export GLOBAL_WEST_PINS = 20 110
export SCAN_PINS = 114 122
export GLOBAL_EAST_PINS = 62 152
export CLUSTER_PINS = 140.5 319.5
export AHB_PINS = 185.5 207.5
export CLOCK_PINS = 208.5 211.5

# Power grid
export RAIL_PITCH = 0.54
export STRAP_PITCH = 5.4
export TOP_STRAP_PITCH = 20

# Placement
export PLACE_DENSITY = 0.60
export TAP_DISTANCE = 25
export UTILIZATION_TARGET = 48
