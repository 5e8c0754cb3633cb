# Ledsham-DMAP synthesis settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = dmap
export DESIGN_NICKNAME = dmap
export PLATFORM        = ihp-sg13g2

# Sources and parameters
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SYNTH_HDL_FRONTEND = slang
# The RTL's default sets the size; give CODEWORDS_PER_CYCLE on the command line for a trial
ifneq ($(CODEWORDS_PER_CYCLE),)
export VERILOG_TOP_PARAMS = CODEWORDS_PER_CYCLE $(CODEWORDS_PER_CYCLE)
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/dmap_func.sdc

# SRAM views, read where the PDK keeps them
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTERS = RM_IHPSG13_1P_256x48_c2_bm_bist \
                      RM_IHPSG13_2P_256x32_c2_bm_bist \
                      RM_IHPSG13_1P_256x16_c2_bm_bist \
                      RM_IHPSG13_1P_64x64_c2_bm_bist \
                      RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# Synthesis
# ABC maps with area recovery and buffers against pin loads only (flow/abc_area.script,
# run by flow/synth.tcl); the buffers that it leaves are removed when the floorplan stage
# reads the netlist.
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export REMOVE_ABC_BUFFERS = 1

# Tool binaries on the search path
export YOSYS_EXE ?= $(shell command -v yosys)
export OPENROAD_EXE ?= $(shell command -v openroad)
export NUM_CORES ?= 4
