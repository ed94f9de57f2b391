# PARTITION FLOW
QUAD_BUILD := build/vdsp_quad
QUAD_ORFS := $(CURDIR)/$(QUAD_BUILD)/orfs
QUAD_SYNTH_RESULTS := $(QUAD_ORFS)/results/sky130hd/vdsp_quad/base
QUAD_OPENROAD := openroad -no_init -threads $(THREADS) -exit
QUAD_SCRIPTS := flow/vdsp_quad/setup.tcl constraints/vdsp_quad.sdc

QUAD_FINAL := $(QUAD_BUILD)/final

.PHONY: quad-synth quad-floorplan quad-place quad-cts quad-route quad-final quad-views quad-scan quad-ci quad-antenna quad-pin-contact

quad-synth: $(QUAD_BUILD)/1_synth.v
quad-floorplan: $(QUAD_BUILD)/2_floorplan.odb
quad-place: $(QUAD_BUILD)/3_place.odb
quad-cts: $(QUAD_BUILD)/4_cts.odb
quad-route: $(QUAD_BUILD)/5_route.odb
quad-final: $(QUAD_FINAL)/vdsp_quad.gds $(QUAD_BUILD)/reports/6_final.rpt $(QUAD_BUILD)/reports/layout.png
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

$(QUAD_BUILD)/4_cts.odb: $(QUAD_BUILD)/3_place.odb $(call stamp,quad-cts,$(QUAD_SCRIPTS) flow/vdsp_quad/layer_rc.tcl flow/vdsp_quad/cts.tcl)
	set -o pipefail; $(QUAD_OPENROAD) flow/vdsp_quad/cts.tcl 2>&1 | tee $(QUAD_BUILD)/logs/4_cts.log

$(QUAD_BUILD)/5_1_global_route.odb: $(QUAD_BUILD)/4_cts.odb $(call stamp,quad-global-route,$(QUAD_SCRIPTS) flow/vdsp_quad/layer_rc.tcl flow/vdsp_quad/global_route.tcl)
	set -o pipefail; $(QUAD_OPENROAD) flow/vdsp_quad/global_route.tcl 2>&1 | tee $(QUAD_BUILD)/logs/5_1_global_route.log

$(QUAD_BUILD)/5_route.odb: $(QUAD_BUILD)/5_1_global_route.odb $(call stamp,quad-route,$(QUAD_SCRIPTS) flow/vdsp_quad/route.tcl flow/vdsp_quad/fill.json)
	set -o pipefail; $(QUAD_OPENROAD) flow/vdsp_quad/route.tcl 2>&1 | tee $(QUAD_BUILD)/logs/5_route.log

# EXTRACTION
# Each corner in a session of its own, with the rules that sign-off uses.
# Extraction drops the router's patches, so it never writes a database.
$(QUAD_BUILD)/spef/5_route_%.spef: $(QUAD_BUILD)/5_route.odb $(call stamp,quad-extract,flow/vdsp_quad/extract.tcl)
	mkdir -p $(@D)
	set -o pipefail; QUAD_DB=$< QUAD_CORNER=$* QUAD_SPEF=$@ $(QUAD_OPENROAD) flow/vdsp_quad/extract.tcl 2>&1 | tee $(QUAD_BUILD)/logs/5_extract_$*.log

$(QUAD_FINAL)/vdsp_quad_%.spef: $(QUAD_FINAL)/vdsp_quad.odb $(call stamp,quad-extract,flow/vdsp_quad/extract.tcl)
	set -o pipefail; QUAD_DB=$< QUAD_CORNER=$* QUAD_SPEF=$@ $(QUAD_OPENROAD) flow/vdsp_quad/extract.tcl 2>&1 | tee $(QUAD_BUILD)/logs/6_extract_$*.log

# ECO
# The round repairs what the extracted layout misses, and writes the routed
# database unchanged when nothing is missed. Its DEF and netlist go with it.
$(QUAD_FINAL)/vdsp_quad.odb: $(QUAD_BUILD)/5_route.odb $(QUAD_BUILD)/spef/5_route_slow.spef $(QUAD_BUILD)/spef/5_route_fast.spef \
    $(call stamp,quad-eco,$(QUAD_SCRIPTS) flow/vdsp_quad/layer_rc.tcl flow/vdsp_quad/eco.tcl flow/vdsp_quad/fill.json)
	mkdir -p $(@D)
	set -o pipefail; $(QUAD_OPENROAD) flow/vdsp_quad/eco.tcl 2>&1 | tee $(QUAD_BUILD)/logs/6_eco.log

$(QUAD_BUILD)/reports/6_final.rpt: $(QUAD_FINAL)/vdsp_quad_slow.spef $(QUAD_FINAL)/vdsp_quad_fast.spef $(call stamp,quad-report,flow/vdsp_quad/report.tcl)
	set -o pipefail; $(QUAD_OPENROAD) flow/vdsp_quad/report.tcl 2>&1 | tee $(QUAD_BUILD)/logs/6_report.log

$(QUAD_BUILD)/reports/layout.png: $(QUAD_FINAL)/vdsp_quad.odb $(call stamp,quad-image,flow/vdsp_quad/layout_image.py)
	openroad -python -exit flow/vdsp_quad/layout_image.py $< $@

# SCAN SHIFT
# Both chains of the final netlist, then a copy with one chain cut.
quad-scan: $(QUAD_FINAL)/vdsp_quad.odb
	tests/scan_shift.sh
	tests/scan_shift.sh --fault

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written there. The platform's file streams fill to the drawing
# layers' numbers, so the fill layers are mapped to the kit's own.
QUAD_FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';
$(QUAD_FINAL)/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(@D) \
	  --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
	sed -i "s|layer_map('areaid.analog|layer_map($(QUAD_FILL_LAYERS)'areaid.analog|" $@
	grep -q "met4.FILL : 51/28" $@

# The streaming writes the partition's pins on the pin datatype only, so
# flow/draw_pins.py draws them on the drawing datatype as well.
$(QUAD_FINAL)/vdsp_quad.gds: $(QUAD_FINAL)/vdsp_quad.odb $(QUAD_FINAL)/klayout.lyt $(call stamp,quad-gds,flow/draw_pins.py)
	set -o pipefail; klayout -zz -rd design_name=vdsp_quad -rd in_def=$(QUAD_FINAL)/vdsp_quad.def \
	  -rd in_files="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(QUAD_FINAL)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(QUAD_BUILD)/logs/6_gds.log
	! grep -qi "warn\|error" $(QUAD_BUILD)/logs/6_gds.log
	set -o pipefail; $(PYTHON_EXE) flow/draw_pins.py $(@:.gds=.partial.gds) --cell vdsp_quad | tee -a $(QUAD_BUILD)/logs/6_gds.log
	mv $(@:.gds=.partial.gds) $@

# ANTENNAS ON THE GDS
# The streamed layout against the technology LEF's antenna rules, as at the
# top (flow/vdsp_top/rules.mk).
# One run also measures, for each pin, what its net joins inside once the
# pin's own metal is etched, which the abstract's antenna areas come from
# (flow/vdsp_quad/lef_antenna.py). The measurement is kept whatever the
# verdict, which quad-antenna then reads; an error (exit 2) keeps nothing.
QUAD_ANTENNA := $(QUAD_BUILD)/reports/antenna_gds
$(QUAD_BUILD)/reports/pin_areas.tsv: $(QUAD_FINAL)/vdsp_quad.gds $(call stamp,quad-antenna,flow/check_antenna_gds.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/check_antenna_gds.py $< --cell vdsp_quad --threads $(THREADS) --def $(QUAD_FINAL)/vdsp_quad.def \
	  --report $(QUAD_ANTENNA).rpt --pin-areas $@.partial > $(QUAD_ANTENNA).log 2>&1; \
	  status=$$?; cat $(QUAD_ANTENNA).log; echo $$status > $(QUAD_ANTENNA).status; test $$status -le 1
	mv $@.partial $@

quad-antenna: $(QUAD_BUILD)/reports/pin_areas.tsv
	cat $(QUAD_ANTENNA).log
	test "$$(cat $(QUAD_ANTENNA).status)" = 0

# PIN CONTACT ON THE GDS
# Every pin shape of the partition lies within its drawn metal.
quad-pin-contact: $(QUAD_FINAL)/vdsp_quad.gds
	set -o pipefail; $(PYTHON_EXE) flow/check_pin_contact.py $< --cell vdsp_quad | tee $(QUAD_BUILD)/reports/pin_contact.log

# PARTITION VIEWS
# Each corner gives a setup view (vdsp_quad_PVT.lib, which the top's flow
# reads) and a hold view beside it (vdsp_quad_PVT_hold.lib). The LEF comes
# with the typical corner, so it is written after every Liberty, and gets
# its pins' antenna areas last.
QUAD_VIEW_SCRIPTS := flow/vdsp_quad/views.tcl flow/handoff/timing_model.tcl flow/handoff/liberty_view.py flow/vdsp_quad/lef_antenna.py
$(QUAD_BUILD)/views/vdsp_quad.lef: $(QUAD_FINAL)/vdsp_quad_slow.spef $(QUAD_FINAL)/vdsp_quad_typical.spef $(QUAD_FINAL)/vdsp_quad_fast.spef \
    $(QUAD_BUILD)/reports/pin_areas.tsv $(call stamp,quad-views,$(QUAD_SCRIPTS) $(QUAD_VIEW_SCRIPTS))
	mkdir -p $(QUAD_BUILD)/logs
	set -o pipefail; for corner in slow fast typical; do \
	  QUAD_CORNER=$$corner $(QUAD_OPENROAD) flow/vdsp_quad/views.tcl 2>&1 | tee $(QUAD_BUILD)/logs/7_views_$$corner.log || exit 1; \
	done
	$(PYTHON_EXE) flow/vdsp_quad/lef_antenna.py $@ $(QUAD_BUILD)/reports/pin_areas.tsv $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
