# ORFS synthesis of mip_lane on ASAP7. Run through the top-level Makefile,
# which sets WORK_HOME, NUM_CORES and DONT_USE_CELLS.

export PLATFORM = asap7
export DESIGN_NAME = mip_lane
export DESIGN_NICKNAME = mip_lane

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
design_list = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d.get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))

export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(call design_list,files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(call design_list,inc))
export VERILOG_DEFINES := $(addprefix -D,$(call design_list,defines))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/mip_lane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# corner and cells
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
# Units keep their hierarchy, but small modules such as carry_save_tree are
# flattened into their parent so that constant rows are optimized away.
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# SRAMs
SRAMS = fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files found in $(DESIGN_JSON))
endif
