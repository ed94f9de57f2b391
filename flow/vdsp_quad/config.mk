export DESIGN_NAME = vdsp_quad
export PLATFORM = sky130hd

QUAD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QUAD_RTL ?= rtl/vdsp_pkg.sv rtl/vdsp_clock_gate.sv rtl/vdsp_regfile.sv rtl/vdsp_multiplier.sv rtl/vdsp_alu.sv rtl/vdsp_slice.sv rtl/vdsp_quad.sv
export VERILOG_FILES = $(addprefix $(QUAD_ROOT)/,$(QUAD_RTL))
export SDC_FILE = $(QUAD_ROOT)/constraints/vdsp_quad.sdc
# ORFS reads the period out of the SDC, which sets it by mode.
export ABC_CLOCK_PERIOD_IN_PS = 12658

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
# ABC's area script maps adders to nand2 trees: 31,757 cells against 19,163
# with the delay script, which also gives less area and meets timing.
export ABC_AREA = 0
export ADDER_MAP_FILE :=
ifneq ($(REGISTER_COUNT),)
export VERILOG_DEFINES = -D VDSP_REGISTER_COUNT=$(REGISTER_COUNT)
endif

# Every flop is mapped to dfxtp, whose scan twin is sdfxtp, so enables
# stay in logic.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__dfxbp_2

# CORNERS
SKY130_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
