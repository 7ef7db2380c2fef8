FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

export PLATFORM = asap7
export DESIGN_NAME = parity_delta_engine
export DESIGN_NICKNAME = parity_delta_engine

# design sources
NUM_BANKS ?= 8
RTL_FILE_LIST ?= $(PROJECT_DIR)/build/rtl/files.txt
RTL_FILES = $(foreach file,$(shell cat $(RTL_FILE_LIST)),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
export VERILOG_FILES = $(filter-out %/rtl/clock_gate.sv %/rtl/sram/%,$(RTL_FILES)) $(FLOW_DIR)/cells/clock_gate.sv
export VERILOG_TOP_PARAMS = NUM_BANKS $(NUM_BANKS)
export SYNTH_HDL_FRONTEND = slang

FUNC_SDC_FILE ?= $(PROJECT_DIR)/flow/constraints/func.sdc
FLOW_SDC_FILE ?= $(PROJECT_DIR)/flow/constraints/flow.sdc
SHIFT_SDC_FILE ?= $(PROJECT_DIR)/flow/constraints/shift.sdc
export FUNC_SDC_FILE
export FLOW_SDC_FILE
export SHIFT_SDC_FILE
export SDC_FILE = $(FLOW_SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl


# settings by stage, each file hashed into its stage's stamp
include $(FLOW_DIR)/stages/synth.mk
include $(FLOW_DIR)/stages/floorplan.mk
include $(FLOW_DIR)/stages/place.mk
include $(FLOW_DIR)/stages/cts.mk
include $(FLOW_DIR)/stages/route.mk
