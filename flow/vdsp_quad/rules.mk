# PARTITION FLOW
QUAD_BUILD := build/vdsp_quad
QUAD_ORFS := $(CURDIR)/$(QUAD_BUILD)/orfs
QUAD_SYNTH_RESULTS := $(QUAD_ORFS)/results/sky130hd/vdsp_quad/base
QUAD_OPENROAD := openroad -no_init -threads $(THREADS) -exit
QUAD_SCRIPTS := flow/vdsp_quad/setup.tcl constraints/vdsp_quad.sdc

.PHONY: quad-synth quad-floorplan quad-place quad-views quad-ci

quad-synth: $(QUAD_BUILD)/1_synth.v
quad-floorplan: $(QUAD_BUILD)/2_floorplan.odb
quad-place: $(QUAD_BUILD)/3_place.odb
quad-views: $(QUAD_BUILD)/views/vdsp_quad.lef
quad-ci: $(QUAD_BUILD)/3_1_global_place.odb

# SYNTHESIS
# ORFS is cleaned first, because a stamp can call for a rerun that its own
# date checks would skip.
$(QUAD_BUILD)/1_synth.v: $(call stamp,quad-synth,$(QUAD_RTL) flow/vdsp_quad/config.mk)
	mkdir -p $(QUAD_BUILD)/logs $(QUAD_BUILD)/reports
	set -o pipefail; $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/vdsp_quad/config.mk \
	  WORK_HOME=$(QUAD_ORFS) NUM_CORES=$(THREADS) QUAD_RTL="$(QUAD_RTL)" clean_synth synth 2>&1 \
	  | tee $(QUAD_BUILD)/logs/1_synth.log
	cp $(QUAD_ORFS)/reports/sky130hd/vdsp_quad/base/synth_stat.txt $(QUAD_BUILD)/reports/1_synth_stat.txt
	cp $(QUAD_SYNTH_RESULTS)/1_2_yosys.v $@

# OPENROAD STAGES
$(QUAD_BUILD)/2_floorplan.odb: $(QUAD_BUILD)/1_synth.v $(call stamp,quad-floorplan,$(QUAD_SCRIPTS) flow/vdsp_quad/floorplan.tcl)
	mkdir -p $(QUAD_BUILD)/logs
	set -o pipefail; $(QUAD_OPENROAD) flow/vdsp_quad/floorplan.tcl 2>&1 | tee $(QUAD_BUILD)/logs/2_floorplan.log

$(QUAD_BUILD)/3_1_global_place.odb: $(QUAD_BUILD)/2_floorplan.odb $(call stamp,quad-global-place,$(QUAD_SCRIPTS) flow/vdsp_quad/global_place.tcl)
	mkdir -p $(QUAD_BUILD)/logs
	set -o pipefail; $(QUAD_OPENROAD) flow/vdsp_quad/global_place.tcl 2>&1 | tee $(QUAD_BUILD)/logs/3_1_global_place.log

$(QUAD_BUILD)/3_place.odb: $(QUAD_BUILD)/3_1_global_place.odb $(call stamp,quad-place,$(QUAD_SCRIPTS) flow/vdsp_quad/place.tcl)
	mkdir -p $(QUAD_BUILD)/logs
	set -o pipefail; $(QUAD_OPENROAD) flow/vdsp_quad/place.tcl 2>&1 | tee $(QUAD_BUILD)/logs/3_place.log

# PARTITION VIEWS
# The LEF comes with the typical corner, so it is written after every Liberty.
$(QUAD_BUILD)/views/vdsp_quad.lef: $(QUAD_BUILD)/3_place.odb $(call stamp,quad-views,$(QUAD_SCRIPTS) flow/vdsp_quad/views.tcl)
	mkdir -p $(QUAD_BUILD)/logs
	set -o pipefail; for corner in slow fast typical; do \
	  QUAD_CORNER=$$corner $(QUAD_OPENROAD) flow/vdsp_quad/views.tcl 2>&1 | tee $(QUAD_BUILD)/logs/4_views_$$corner.log || exit 1; \
	done
