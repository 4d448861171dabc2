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
# Keep each state machine's encoding, so that the sign-off check against the RTL pairs its state registers. With
# recoding, the AHB slave's six states became one-hot and 71 of its registers failed that check (run a2).
export SYNTH_ARGS = -noabc -nofsm

# Floorplan
export DIE_AREA = 0 0 364 300
export CORE_AREA = 1.08 1.08 362.88 298.89
export NOTCH_AREA = 236.6 180 364 300
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros
export BANK_ARRAY_AREA = 21 100 214 298
export BANK_CHANNEL = 30
export BANK_ROW_SPACING = 24
export BUFFER_COLUMN_AREA = 300 40 308.36 176
export MACRO_ROW_HALO = 2

# Pins
export GLOBAL_WEST_PINS = 24 116
export SCAN_PINS = 120 130
export GLOBAL_EAST_PINS = 70 178
export CLUSTER_PINS = 160.5 363.5
export AHB_PINS = 211.5 235.5
export CLOCK_PINS = 237.1 240.6

# Power grid
export RAIL_PITCH = 0.54
export STRAP_PITCH = 5.4
export TOP_STRAP_PITCH = 20
# Reinforcement over the buffer SRAM column: extra M7 straps on each side of every strap, and M6 rows at half pitch
export COLUMN_STRAPS = 3
export COLUMN_GRID_MARGIN = 9
export COLUMN_GRID_END = 4

# Placement
export PLACE_DENSITY = 0.55
export TAP_DISTANCE = 25
export UTILIZATION_TARGET = 48

# Clock tree, routing and finishing, kept apart so that a change there reruns only the later stages
include $(PROJECT_DIR)/flow/config_tree_route.mk
