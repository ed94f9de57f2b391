export DESIGN_NAME = vdsp_top
export PLATFORM = sky130hd

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/vdsp_top

# The partition is a black box from its Liberty view, so its own RTL stays out.
TOP_RTL ?= $(shell cd $(TOP_ROOT) && python3 -c "import json; q = {'rtl/vdsp_regfile.sv', 'rtl/vdsp_multiplier.sv', 'rtl/vdsp_alu.sv', 'rtl/vdsp_slice.sv', 'rtl/vdsp_quad.sv'}; print(' '.join(f for f in json.load(open('design.json'))['files'] if f not in q))")
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(TOP_RTL))
export SDC_FILE = $(TOP_ROOT)/constraints/vdsp_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12658

# MACRO VIEWS
QUAD_VIEWS ?= $(TOP_ROOT)/build/vdsp_quad/views
QUAD_TYPICAL_LIB ?= $(QUAD_VIEWS)/vdsp_quad_typical.lib
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef \
                         $(QUAD_VIEWS)/vdsp_quad.lef
export ADDITIONAL_LIBS = $(TOP_BUILD)/views/$(SRAM_NAME).lib \
                         $(QUAD_TYPICAL_LIB)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/vdsp_top/synth_keep.tcl
ifneq ($(REGISTER_COUNT),)
export VERILOG_DEFINES = -D VDSP_REGISTER_COUNT=$(REGISTER_COUNT)
endif

# Every flop needs a plain scan twin (sdfxtp), so enables stay in logic.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
