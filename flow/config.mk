# Synthesis settings for ussela_pnt on ASAP7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = ussela_pnt
export DESIGN_NICKNAME = ussela_pnt
export PLATFORM = asap7

# Sources, in the order that design.json lists them
RTL_FILES := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/ussela_pnt_func.sdc

# Macros, taken from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping at the slow corner, LVT for flops and logic
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock full-adder map gives ripple chains on the accumulator loops, so
# adders go through the parallel-prefix map and ABC sees the whole cone.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
