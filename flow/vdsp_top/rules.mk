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

.PHONY: top-synth top-floorplan top-place top-route top-final top-ci top-keepout top-keepout-fault top-network top-antenna top-pin-contact-fault top-clean

top-synth: $(TOP_BUILD)/synth/vdsp_top.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/reports/floorplan.rpt
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final/vdsp_top.gds

# Synthesis through placement takes about 4 minutes on 4 threads, so CI
# runs the whole of it.
top-ci: top-place

# SRAM VIEW
# The macro's Liberty holds its input pins to 0.04 ns, which stops
# repair_design at the slow corner (RSZ-0090). The run reads a copy without it.
$(TOP_BUILD)/views/$(TOP_SRAM).lib: $(call stamp,top-sram-lib,$(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib)
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib > $@

# MACRO LEF COPIES
# The SRAM's LEF and the partition's first abstracts have no antenna values,
# so a net into them could break the ratio in the GDS while check_antennas
# passes. The layout is made with copies that give each input a gate area,
# unless the view already has its own.
TOP_MACRO_LEFS := $(TOP_BUILD)/views/$(TOP_SRAM).lef $(TOP_BUILD)/views/vdsp_quad.lef
antenna_lef = mkdir -p $(@D); if grep -q ANTENNAGATEAREA $(1); then cp $(1) $@; \
  else sed '/DIRECTION INPUT *;/a\    ANTENNAGATEAREA 0.06 ;' $(1) > $@; fi

$(TOP_BUILD)/views/$(TOP_SRAM).lef: $(call stamp,top-sram-lef,$(TOP_SRAM_VIEWS)/lef/$(TOP_SRAM).lef)
	$(call antenna_lef,$(TOP_SRAM_VIEWS)/lef/$(TOP_SRAM).lef)

$(TOP_BUILD)/views/vdsp_quad.lef: $(call stamp,top-quad-lef,$(QUAD_VIEWS)/vdsp_quad.lef)
	$(call antenna_lef,$(QUAD_VIEWS)/vdsp_quad.lef)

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
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth/vdsp_top.v $(TOP_MACRO_LEFS) $(call stamp,top-floorplan,$(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/network_cells.txt $(wildcard $(TOP_QUAD_VIEWS)))
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl $(call TOP_LOG,floorplan)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/floorplan.odb $(call stamp,top-global-place,$(TOP_COMMON) $(TOP_FLOW)/global_place.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl $(call TOP_LOG,global_place)

$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/global_place.odb $(call stamp,top-repair,$(TOP_COMMON) $(TOP_FLOW)/repair.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl $(call TOP_LOG,repair)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/repair.odb $(call stamp,top-detail-place,$(TOP_COMMON) $(TOP_FLOW)/detail_place.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/detail_place.tcl $(call TOP_LOG,detail_place)

# CLOCK TREE AND ROUTING
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(call stamp,top-cts,$(TOP_COMMON) $(TOP_FLOW)/cts.tcl $(QUAD_SLOW_LIB))
	$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl $(call TOP_LOG,cts)

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/cts.odb $(call stamp,top-global-route,$(TOP_COMMON) $(TOP_FLOW)/global_route.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/global_route.tcl $(call TOP_LOG,global_route)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/global_route.odb $(call stamp,top-route,$(TOP_COMMON) $(TOP_FLOW)/route.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/route.tcl $(call TOP_LOG,route)

# EXTRACTION AND ECO
# Each corner is extracted in a session of its own with the rules that
# sign-off uses. Extraction drops the router's patches, so it writes no
# database.
$(TOP_BUILD)/spef/route_%.spef: $(TOP_BUILD)/route.odb $(call stamp,top-extract,$(TOP_FLOW)/extract.tcl)
	mkdir -p $(@D)
	TOP_DB=$< TOP_CORNER=$* TOP_SPEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl $(call TOP_LOG,extract_$*)

$(TOP_BUILD)/spef/eco_1_%.spef: $(TOP_BUILD)/eco_1.odb $(call stamp,top-extract,$(TOP_FLOW)/extract.tcl)
	mkdir -p $(@D)
	TOP_DB=$< TOP_CORNER=$* TOP_SPEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl $(call TOP_LOG,extract_eco_1_$*)

# Two rounds, each on its own extraction: round 2 repairs timing on the wires
# that round 1 changed.
$(TOP_BUILD)/eco_1.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/spef/route_slow.spef $(TOP_BUILD)/spef/route_fast.spef \
    $(call stamp,top-eco,$(TOP_COMMON) $(TOP_FLOW)/eco.tcl)
	TOP_ECO_ROUND=1 $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl $(call TOP_LOG,eco_1)

# The last ECO round writes into final/, and its database moves to rounds/
# for the repeater stage, which writes the final one.
move_rounds = mkdir -p $(TOP_BUILD)/rounds; for suffix in def v odb; do mv $(TOP_BUILD)/final/vdsp_top.$$suffix $(TOP_BUILD)/rounds/; done

# Rounds 3 and 4 (flow/release_1_2), written for release 1.2's top, follow
# round 2 at both tops: in run release_l, release 1.1's top came out of
# round 2 at setup -2.215 ns, with three broadcast trees strung along
# detours that only round 3 takes out. TOP_LATE_ROUNDS= gives the two
# rounds alone.
TOP_LATE_ROUNDS ?= flow/release_1_2
ifeq ($(TOP_LATE_ROUNDS),)
$(TOP_BUILD)/rounds/vdsp_top.odb: $(TOP_BUILD)/eco_1.odb $(TOP_BUILD)/spef/eco_1_slow.spef $(TOP_BUILD)/spef/eco_1_fast.spef
	TOP_ECO_ROUND=2 $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl $(call TOP_LOG,eco_2)
	$(move_rounds)
else
# With rounds 3 and 4 (round_3.tcl and round_4.tcl in the folder
# TOP_LATE_ROUNDS), round 2's database moves to eco_2, and round 4's to
# rounds/.
$(TOP_BUILD)/eco_2/vdsp_top.odb: $(TOP_BUILD)/eco_1.odb $(TOP_BUILD)/spef/eco_1_slow.spef $(TOP_BUILD)/spef/eco_1_fast.spef
	TOP_ECO_ROUND=2 $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl $(call TOP_LOG,eco_2)
	mkdir -p $(@D)
	for suffix in def v odb; do mv $(TOP_BUILD)/final/vdsp_top.$$suffix $(@D)/; done

$(TOP_BUILD)/spef/eco_2_%.spef: $(TOP_BUILD)/eco_2/vdsp_top.odb $(call stamp,top-extract,$(TOP_FLOW)/extract.tcl)
	mkdir -p $(@D)
	TOP_DB=$< TOP_CORNER=$* TOP_SPEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl $(call TOP_LOG,extract_eco_2_$*)

$(TOP_BUILD)/eco_3/vdsp_top.odb: $(TOP_BUILD)/eco_2/vdsp_top.odb $(TOP_BUILD)/spef/eco_2_slow.spef \
    $(call stamp,top-round-3,$(TOP_COMMON) $(TOP_LATE_ROUNDS)/late_rounds.tcl $(TOP_LATE_ROUNDS)/round_3.tcl $(TOP_FLOW)/check_network.py)
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_OPENROAD) $(TOP_LATE_ROUNDS)/round_3.tcl $(call TOP_LOG,eco_3)

$(TOP_BUILD)/spef/eco_3_%.spef: $(TOP_BUILD)/eco_3/vdsp_top.odb $(call stamp,top-extract,$(TOP_FLOW)/extract.tcl)
	mkdir -p $(@D)
	TOP_DB=$< TOP_CORNER=$* TOP_SPEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl $(call TOP_LOG,extract_eco_3_$*)

$(TOP_BUILD)/rounds/vdsp_top.odb: $(TOP_BUILD)/eco_3/vdsp_top.odb $(TOP_BUILD)/spef/eco_3_slow.spef $(TOP_BUILD)/spef/eco_3_fast.spef \
    $(call stamp,top-round-4,$(TOP_COMMON) $(TOP_LATE_ROUNDS)/late_rounds.tcl $(TOP_LATE_ROUNDS)/round_4.tcl)
	$(TOP_OPENROAD) $(TOP_LATE_ROUNDS)/round_4.tcl $(call TOP_LOG,eco_4)
	$(move_rounds)
endif

# REPEATERS
# Pins over the slew limit on the extracted rounds get repeaters on their
# nets' routed paths (flow/vdsp_top/repeaters.tcl).
$(TOP_BUILD)/spef/rounds_%.spef: $(TOP_BUILD)/rounds/vdsp_top.odb $(call stamp,top-extract,$(TOP_FLOW)/extract.tcl)
	mkdir -p $(@D)
	TOP_DB=$< TOP_CORNER=$* TOP_SPEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl $(call TOP_LOG,extract_rounds_$*)

$(TOP_BUILD)/final/vdsp_top.odb: $(TOP_BUILD)/rounds/vdsp_top.odb $(TOP_BUILD)/spef/rounds_slow.spef $(TOP_BUILD)/spef/rounds_fast.spef \
    $(call stamp,top-repeaters,$(TOP_COMMON) $(TOP_FLOW)/repeaters.tcl $(TOP_FLOW)/repeater_points.py)
	mkdir -p $(TOP_BUILD)/reports
	TOP_REPEAT_FROM=rounds/vdsp_top $(TOP_OPENROAD) $(TOP_FLOW)/repeaters.tcl $(call TOP_LOG,repeaters)

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written there. The partition's and the SRAMs' layouts are merged
# by cell name.
TOP_GDS_CELLS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(TOP_SRAM_VIEWS)/gds/$(TOP_SRAM).gds build/vdsp_quad/final/vdsp_quad.gds

$(TOP_BUILD)/final/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(TOP_MACRO_LEFS)
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(@D) \
	  --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(TOP_MACRO_LEFS)

# The streaming writes the top's own pins on the pin datatype only, so
# flow/draw_pins.py draws them on the drawing datatype as well (the
# partition's are drawn in its own GDS).
$(TOP_BUILD)/final/vdsp_top.gds: $(TOP_BUILD)/final/vdsp_top.odb $(TOP_BUILD)/final/klayout.lyt $(TOP_GDS_CELLS) $(call stamp,top-gds,flow/draw_pins.py)
	klayout -zz -rd design_name=vdsp_top -rd in_def=$(TOP_BUILD)/final/vdsp_top.def \
	  -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(TOP_BUILD)/final/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py $(call TOP_LOG,gds)
	! grep -qi "warn\|error" $(TOP_BUILD)/logs/gds.log
	$(PYTHON_EXE) flow/draw_pins.py $(@:.gds=.partial.gds) --cell vdsp_top $(call TOP_LOG,gds_pins)
	mv $(@:.gds=.partial.gds) $@
	openroad -python -exit $(TOP_FLOW)/layout_image.py $(TOP_BUILD)/final/vdsp_top.odb $(TOP_BUILD)/final/vdsp_top.png $(call TOP_LOG,final_image)

# REPORTS
# The floorplan check writes the target last, and only when every floorplan
# and scan target is met.
$(TOP_BUILD)/reports/floorplan.rpt: $(TOP_BUILD)/placed.odb $(call stamp,top-report,$(TOP_COMMON) $(TOP_FLOW)/report.tcl $(TOP_FLOW)/layout_image.py flow/check_floorplan.py)
	$(TOP_OPENROAD) $(TOP_FLOW)/report.tcl $(call TOP_LOG,report)
	openroad -python -exit $(TOP_FLOW)/layout_image.py $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png $(call TOP_LOG,image)
	openroad -python -exit flow/check_floorplan.py $(TOP_BUILD)/placed.odb > $@.partial 2>&1; \
	  status=$$?; cat $@.partial; test $$status -eq 0 && mv $@.partial $@

# KEEP-OUT ON THE LAYOUT
# Every drawn shape of the merged GDS, SRAMs and partitions included, must
# stay out of the north-east square. The fault run plants one met2 shape in
# it, in a copy, and must fail.
top-keepout: $(TOP_BUILD)/final/vdsp_top.gds
	$(PYTHON_EXE) $(TOP_FLOW)/check_keepout.py $< $(TOP_BUILD)/final/vdsp_top.def

# Broadcast and move nets against the spanning tree of their pins. A limit
# below the layout's own ratio must fail.
top-network: $(TOP_BUILD)/final/vdsp_top.odb
	openroad -python -exit $(TOP_FLOW)/check_network.py $< | tee $(TOP_BUILD)/reports/network.rpt; test $${PIPESTATUS[0]} -eq 0
	! openroad -python -exit $(TOP_FLOW)/check_network.py $< --factor 0.8 > $(TOP_BUILD)/reports/network_fault.rpt

top-keepout-fault: $(TOP_BUILD)/final/vdsp_top.gds
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell('vdsp_top').shapes(layout.layer(69, 20)).insert(db.DBox(2300, 2300, 2301, 2310)); \
	  layout.write(sys.argv[2])" $< $(TOP_BUILD)/keepout_fault.gds
	! $(PYTHON_EXE) $(TOP_FLOW)/check_keepout.py $(TOP_BUILD)/keepout_fault.gds $(TOP_BUILD)/final/vdsp_top.def
	rm -f $(TOP_BUILD)/keepout_fault.gds

# ANTENNAS AND PIN CONTACT ON THE LAYOUT
# check_antennas sees a partition or an SRAM only as its abstract, so the
# merged GDS is checked against the technology LEF's antenna rules with the
# macros' own metal and gates. The pin datatype makes no mask, so every pin
# shape of the top must lie within drawn metal, and every top wire on a
# macro pin must meet the macro's own drawn metal. The fault run cuts the
# partition's met3 back from its pins and takes the top's drawn met2 and
# met3 off its port pins, in a copy, and must fail on both.
top-antenna: $(TOP_BUILD)/final/vdsp_top.gds
	mkdir -p $(TOP_BUILD)/reports
	set -o pipefail; $(PYTHON_EXE) flow/check_antenna_gds.py $< --cell vdsp_top --threads $(THREADS) \
	  --def $(TOP_BUILD)/final/vdsp_top.def --report $(TOP_BUILD)/reports/antenna_gds.rpt | tee $(TOP_BUILD)/reports/antenna_gds.log
	set -o pipefail; $(PYTHON_EXE) flow/check_pin_contact.py $< | tee $(TOP_BUILD)/reports/pin_contact.log

top-pin-contact-fault: $(TOP_BUILD)/final/vdsp_top.gds
	$(PYTHON_EXE) tests/pin_contact_fault.py $< $(TOP_BUILD)/pin_contact_fault.gds
	! $(PYTHON_EXE) flow/check_pin_contact.py $(TOP_BUILD)/pin_contact_fault.gds > $(TOP_BUILD)/reports/pin_contact_fault.log
	grep -q "^open " $(TOP_BUILD)/reports/pin_contact_fault.log
	grep -q "^undrawn " $(TOP_BUILD)/reports/pin_contact_fault.log
	rm -f $(TOP_BUILD)/pin_contact_fault.gds

top-clean:
	rm -rf $(TOP_BUILD)
