# RELEASE 1.2 ECO: the change on release 1.1's routed top
# The frozen sources stay as they are. The change is a patch that is applied
# to a copy, and the ECO works on the top's final database.
ECO_SRC := build/eco/src
ECO_BUILD := build/vdsp_top_eco
ECO_PATCH := eco/release_1_2.patch
ECO_COPIED := rtl tb model tests/cases
# The frozen top's final database and the merged layouts are taken by
# content, so that a stage of the frozen flow whose script is newer than its
# output is never rebuilt from here.
ECO_BASE = $(call stamp,eco-base,$(TOP_BUILD)/final/vdsp_top.odb)

.PHONY: eco-src eco-synth eco-final eco-clean

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(call stamp,eco-src,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-clean:
	rm -rf $(ECO_SRC) $(ECO_BUILD)

# SYNTHESIS
# The patched RTL goes through the top's own synthesis settings, so the
# registers keep the names that they have in the routed database.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_ORFS := $(ECO_BUILD)/orfs

eco-synth: $(ECO_BUILD)/synth/vdsp_top.v

$(ECO_BUILD)/synth/vdsp_top.v: $(ECO_SRC)/.patched $(call stamp,eco-synth,$(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_keep.tcl constraints/vdsp_top.sdc $(wildcard $(QUAD_TYPICAL_LIB))) $(TOP_BUILD)/views/$(TOP_SRAM).lib
	mkdir -p $(@D) $(ECO_BUILD)/logs
	rm -rf $(ECO_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(ECO_ORFS)) \
	  TOP_RTL="$(ECO_RTL)" TOP_BUILD=$(abspath $(TOP_BUILD)) QUAD_VIEWS=$(abspath $(QUAD_VIEWS)) \
	  QUAD_TYPICAL_LIB=$(abspath $(QUAD_TYPICAL_LIB)) NUM_CORES=$(THREADS) \
	  do-yosys-canonicalize do-yosys 2>&1 | tee $(ECO_BUILD)/logs/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ECO_ORFS)/reports/sky130hd/vdsp_top/base/synth_stat.txt $(ECO_BUILD)/logs/synth_stat.txt
	cp $(ECO_ORFS)/results/sky130hd/vdsp_top/base/1_2_yosys.v $@

# NETLIST PATCH
# The changed registers' fan-in cones, found by simulation of both netlists
# and cut where an existing net already carries the same function.
$(ECO_BUILD)/patch/patch.json: $(ECO_BASE) $(ECO_BUILD)/synth/vdsp_top.v $(call stamp,eco-patch,flow/eco/patch_netlist.py $(wildcard flow/eco/dump_db.py))
	mkdir -p $(@D) $(ECO_BUILD)/logs
	python3 flow/eco/patch_netlist.py --old-db $(TOP_BUILD)/final/vdsp_top.odb --new $(ECO_BUILD)/synth/vdsp_top.v \
	  --out $(@D) 2>&1 | tee $(ECO_BUILD)/logs/patch.log; test $${PIPESTATUS[0]} -eq 0

# PHYSICAL ECO
# Round 1 places and routes the patch on the frozen top's final database,
# round 2 repairs the new paths on its extraction. The hold view of the
# partition is read at the fast corner.
ECO_OPENROAD = ECO_BUILD=$(ECO_BUILD) ECO_PATCH=$(ECO_BUILD)/patch/patch.json \
  QUAD_FAST_LIB=$(QUAD_VIEWS)/vdsp_quad_ff_n40C_1v95_hold.lib $(TOP_OPENROAD)
ECO_LOG = 2>&1 | tee $(ECO_BUILD)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

# The frozen top's own extraction gives the clock leaves' slews.
$(ECO_BUILD)/spef/frozen_%.spef: $(ECO_BASE)
	mkdir -p $(@D) $(ECO_BUILD)/logs
	TOP_DB=$(TOP_BUILD)/final/vdsp_top.odb TOP_CORNER=$* TOP_SPEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl $(call ECO_LOG,extract_frozen_$*)

ECO_COMMON := $(TOP_COMMON) flow/eco/common.tcl

$(ECO_BUILD)/eco_1_routed.odb: $(ECO_BASE) $(ECO_BUILD)/patch/patch.json $(ECO_BUILD)/spef/frozen_slow.spef $(ECO_BUILD)/spef/frozen_fast.spef \
    $(call stamp,eco-patch-round,$(ECO_COMMON) flow/eco/patch.tcl)
	$(ECO_OPENROAD) flow/eco/patch.tcl $(call ECO_LOG,eco_1)

$(ECO_BUILD)/eco_1.odb: $(ECO_BUILD)/eco_1_routed.odb $(call stamp,eco-finish,$(ECO_COMMON) flow/eco/finish.tcl)
	ECO_NAME=eco_1 $(ECO_OPENROAD) flow/eco/finish.tcl $(call ECO_LOG,eco_1_finish)

$(ECO_BUILD)/spef/eco_1_%.spef: $(ECO_BUILD)/eco_1.odb
	mkdir -p $(@D)
	TOP_DB=$< TOP_CORNER=$* TOP_SPEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl $(call ECO_LOG,extract_eco_1_$*)

$(ECO_BUILD)/eco_2_routed.odb: $(ECO_BUILD)/eco_1.odb $(ECO_BUILD)/spef/eco_1_slow.spef $(ECO_BUILD)/spef/eco_1_fast.spef \
    $(call stamp,eco-repair,$(ECO_COMMON) flow/eco/repair.tcl)
	$(ECO_OPENROAD) flow/eco/repair.tcl $(call ECO_LOG,eco_2)

$(ECO_BUILD)/final/vdsp_top.odb: $(ECO_BUILD)/eco_2_routed.odb $(call stamp,eco-finish,$(ECO_COMMON) flow/eco/finish.tcl)
	ECO_NAME=eco_2 $(ECO_OPENROAD) flow/eco/finish.tcl $(call ECO_LOG,eco_2_finish)

$(ECO_BUILD)/final/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(call stamp,eco-macro-lefs,$(TOP_MACRO_LEFS))
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(@D) \
	  --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(TOP_MACRO_LEFS)

$(ECO_BUILD)/final/vdsp_top.gds: $(ECO_BUILD)/final/vdsp_top.odb $(ECO_BUILD)/final/klayout.lyt $(call stamp,eco-gds-cells,$(TOP_GDS_CELLS))
	klayout -zz -rd design_name=vdsp_top -rd in_def=$(ECO_BUILD)/final/vdsp_top.def \
	  -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/final/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py $(call ECO_LOG,gds)
	! grep -qi "warn\|error" $(ECO_BUILD)/logs/gds.log
	openroad -python -exit flow/eco/layout_image.py $(ECO_BUILD)/final/vdsp_top.odb $(ECO_BUILD)/final/vdsp_top.png \
	  $(ECO_BUILD)/patch/patch.json $(call ECO_LOG,final_image)

eco-final: $(ECO_BUILD)/final/vdsp_top.gds

# CHECKS OF THE ECO'D TOP
# Sign-off of its own configuration, then the project's checks as for the
# frozen top, each writing to its own folder. The top's hand-off rules are
# pointed at the ECO'd database and build/handoff_eco, and flat timing at
# the ECO's sign-off run.
ECO_HANDOFF := build/handoff_eco
ECO_FLAT := HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP_DB=$(ECO_BUILD)/final/vdsp_top.odb FLAT_BUILD=build/flat_eco \
  FLAT_TOP_OUT=build/signoff/top_eco FLAT_TOP_VIEWS=$(ECO_HANDOFF)/vdsp_top
ECO_HANDOFF_VIEWS := $(patsubst $(HANDOFF)/%,$(ECO_HANDOFF)/%,$(filter-out %.gds %.v,$(call handoff_views,vdsp_top)))

.PHONY: eco-signoff eco-handoff eco-keepout eco-network

eco-signoff: $(ECO_BUILD)/final/vdsp_top.gds
	signoff run signoff/vdsp_top_eco.toml --out build/signoff/top_eco -j $(THREADS)
	TOP_NETLIST=$(ECO_BUILD)/final/vdsp_top.v SCAN_SHIFT_TOP_OUT=$(ECO_BUILD)/scan_shift tests/scan_shift_top.sh
	TOP_NETLIST=$(ECO_BUILD)/final/vdsp_top.v SCAN_SHIFT_TOP_OUT=$(ECO_BUILD)/scan_shift tests/scan_shift_top.sh --fault
	FOUR_STATE_DESIGN=eco/design.json FOUR_STATE_OUT=$(ECO_BUILD)/four_state tests/four_state.sh
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)
	$(MAKE) --no-print-directory eco-handoff
	$(MAKE) --no-print-directory flat-views $(ECO_FLAT)
	$(MAKE) --no-print-directory eco-keepout eco-network
	openroad -python -exit flow/check_floorplan.py $(ECO_BUILD)/final/vdsp_top.odb
	openroad -python -exit tests/keepout_wire_fault.py $(ECO_BUILD)/final/vdsp_top.odb $(ECO_BUILD)/keepout_wire_fault.odb
	! openroad -python -exit flow/check_floorplan.py $(ECO_BUILD)/keepout_wire_fault.odb
	rm -f $(ECO_BUILD)/keepout_wire_fault.odb

eco-handoff: $(ECO_BUILD)/final/vdsp_top.gds
	mkdir -p $(ECO_HANDOFF)/vdsp_top
	cp $(ECO_BUILD)/final/vdsp_top.gds $(ECO_BUILD)/final/vdsp_top.v $(ECO_HANDOFF)/vdsp_top/
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VIEWS) $(ECO_FLAT)

# Keep-out and network as for the frozen top, with the same planted fault.
eco-keepout: $(ECO_BUILD)/final/vdsp_top.gds
	$(PYTHON_EXE) $(TOP_FLOW)/check_keepout.py $< $(ECO_BUILD)/final/vdsp_top.def
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell('vdsp_top').shapes(layout.layer(69, 20)).insert(db.DBox(2300, 2300, 2301, 2310)); \
	  layout.write(sys.argv[2])" $< $(ECO_BUILD)/keepout_fault.gds
	! $(PYTHON_EXE) $(TOP_FLOW)/check_keepout.py $(ECO_BUILD)/keepout_fault.gds $(ECO_BUILD)/final/vdsp_top.def
	rm -f $(ECO_BUILD)/keepout_fault.gds

eco-network: $(ECO_BUILD)/final/vdsp_top.odb
	mkdir -p $(ECO_BUILD)/reports
	openroad -python -exit $(TOP_FLOW)/check_network.py $< | tee $(ECO_BUILD)/reports/network.rpt; test $${PIPESTATUS[0]} -eq 0
	! openroad -python -exit $(TOP_FLOW)/check_network.py $< --factor 0.8 > $(ECO_BUILD)/reports/network_fault.rpt
