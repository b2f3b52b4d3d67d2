# Flow settings

ECS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = ecs_top
export DESIGN_NICKNAME = ecs
export PLATFORM = asap7
export PLATFORM_DIR = $(ECS_ROOT)/build/platform/asap7
export VERILOG_FILES = $(addprefix $(ECS_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECS_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(ECS_ROOT)/flow/ecs_flow.sdc
export ECS_FLOW_DIR = $(ECS_ROOT)/flow

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176
# Map with ABC's script that buffers and sizes for the clock period. On the RTL after the second
# review the placed design missed by -43.8 ps (TNS -8.5 ns) before repair, against -101.2 ps
# (-110.9 ns) with the default script, which ignores the period and rebuilt the slot map's chains.
export ABC_AREA = 1

# Floorplan
export CORE_UTILIZATION_TARGET = 56
export CORE_ASPECT_RATIO = 1.2
export EXPECTED_GROWTH = 0.15
# Core fixed at RTL freeze (die 183.978 x 220.590 um)
export FROZEN_CORE = 179.658 216.270
export BANK_CHANNEL = 7.0
export BANK_ROW_GAP = 4.0
export XOFF_GAP = 12.0
export WHEEL_SOUTH_ROOM = 10.0
export MACRO_HALO = 1.0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export PLACE_REPAIR_TIMING = 1
