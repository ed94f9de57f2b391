# TOP LEVEL: vdsp_top through detailed placement
TOP_BUILD := build/vdsp_top
TOP_FLOW := flow/vdsp_top
QUAD_VIEWS ?= build/vdsp_quad/views
# Sign-off names the partition's Liberty by role; the partition flow names
# it by corner. Either is taken.
quad_lib = $(firstword $(wildcard $(QUAD_VIEWS)/vdsp_quad_$(1).lib $(QUAD_VIEWS)/vdsp_quad_$(2).lib) $(QUAD_VIEWS)/vdsp_quad_$(1).lib)
QUAD_SLOW_LIB ?= $(call quad_lib,slow,ss_100C_1v60)
QUAD_FAST_LIB ?= $(call quad_lib,fast,ff_n40C_1v95)
QUAD_TYPICAL_LIB ?= $(call quad_lib,typical,tt_025C_1v80)
TOP_RTL = rtl/vdsp_pkg.sv rtl/vdsp_clock_gate.sv $(filter-out $(QUAD_RTL),$(RTL))
TOP_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
TOP_SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/sky130hd/vdsp_top/base
TOP_QUAD_VIEWS = $(QUAD_VIEWS)/vdsp_quad.lef $(QUAD_SLOW_LIB) $(QUAD_FAST_LIB)
TOP_COMMON = $(TOP_FLOW)/setup.tcl constraints/vdsp_top.sdc

export TOP_BUILD QUAD_VIEWS QUAD_SLOW_LIB QUAD_FAST_LIB TOP_SRAM TOP_SRAM_VIEWS
TOP_OPENROAD = openroad -exit -no_init -threads $(THREADS)
TOP_LOG = 2>&1 | tee $(TOP_BUILD)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: top-synth top-floorplan top-place top-ci top-clean

top-synth: $(TOP_BUILD)/synth/vdsp_top.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/reports/floorplan.rpt

# Synthesis through placement takes about 4 minutes on 4 threads, so CI
# runs the whole of it.
top-ci: top-place

# SRAM VIEW
# The macro's Liberty holds its input pins to 0.04 ns, which stops
# repair_design at the slow corner (RSZ-0090). The run reads a copy without it.
$(TOP_BUILD)/views/$(TOP_SRAM).lib: $(call stamp,top-sram-lib,$(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib)
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib > $@

# SYNTHESIS
# ORFS starts clean, because a stamp can call for a rerun that its own date
# checks would skip.
$(TOP_BUILD)/synth/vdsp_top.v: $(call stamp,top-synth,$(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_keep.tcl constraints/vdsp_top.sdc $(wildcard $(QUAD_TYPICAL_LIB))) $(TOP_BUILD)/views/$(TOP_SRAM).lib
	mkdir -p $(@D) $(TOP_BUILD)/logs
	rm -rf $(TOP_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  TOP_RTL="$(TOP_RTL)" TOP_BUILD=$(abspath $(TOP_BUILD)) QUAD_VIEWS=$(abspath $(QUAD_VIEWS)) \
	  QUAD_TYPICAL_LIB=$(abspath $(QUAD_TYPICAL_LIB)) NUM_CORES=$(THREADS) \
	  do-yosys-canonicalize do-yosys $(call TOP_LOG,synth)
	cp $(TOP_ORFS)/reports/sky130hd/vdsp_top/base/synth_stat.txt $(TOP_BUILD)/logs/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN AND PLACEMENT
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth/vdsp_top.v $(call stamp,top-floorplan,$(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl $(wildcard $(TOP_QUAD_VIEWS)))
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl $(call TOP_LOG,floorplan)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/floorplan.odb $(call stamp,top-global-place,$(TOP_COMMON) $(TOP_FLOW)/global_place.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl $(call TOP_LOG,global_place)

$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/global_place.odb $(call stamp,top-repair,$(TOP_COMMON) $(TOP_FLOW)/repair.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl $(call TOP_LOG,repair)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/repair.odb $(call stamp,top-detail-place,$(TOP_COMMON) $(TOP_FLOW)/detail_place.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/detail_place.tcl $(call TOP_LOG,detail_place)

# REPORTS
# The floorplan check writes the target last, and only when every floorplan
# and scan target is met.
$(TOP_BUILD)/reports/floorplan.rpt: $(TOP_BUILD)/placed.odb $(call stamp,top-report,$(TOP_COMMON) $(TOP_FLOW)/report.tcl $(TOP_FLOW)/layout_image.py flow/check_floorplan.py)
	$(TOP_OPENROAD) $(TOP_FLOW)/report.tcl $(call TOP_LOG,report)
	openroad -python -exit $(TOP_FLOW)/layout_image.py $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png $(call TOP_LOG,image)
	openroad -python -exit flow/check_floorplan.py $(TOP_BUILD)/placed.odb > $@.partial 2>&1; \
	  status=$$?; cat $@.partial; test $$status -eq 0 && mv $@.partial $@

top-clean:
	rm -rf $(TOP_BUILD)
