# RELEASE 1.2
# The frozen sources stay as they are. Release 1.2 is a patch that is
# applied to a copy, and the copy is laid out with the top's own flow in a
# build folder of its own, beside the release 1.1 top.
ECO_SRC := build/eco/src
ECO_PATCH := eco/release_1_2.patch
ECO_COPIED := rtl tb model tests/cases
R12_BUILD := build/vdsp_top_12
R12_HANDOFF := build/handoff_12

# The top's rules are run again with the patched sources, the release's own
# folders and stamps of its own, so that neither top undoes the other's.
R12 = TOP_BUILD=$(R12_BUILD) TOP_RTL="$(addprefix $(ECO_SRC)/,$(TOP_RTL))" TOP_STAMPS=r12- TOP_LATE_ROUNDS=flow/release_1_2 \
  HANDOFF=$(R12_HANDOFF) FLAT_BUILD=build/flat_12 FLAT_TOP_OUT=build/signoff/top_12 FLAT_TOP_VIEWS=$(R12_HANDOFF)/vdsp_top
R12_MAKE = $(MAKE) --no-print-directory -j1 $(R12)

.PHONY: eco-src r12-final r12-signoff r12-checks

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(call stamp,eco-src,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# The patched sources must exist before the top's rules are read. Synthesis
# numbers the network's cells otherwise than in release 1.1, so they take
# the names of the committed network table before the floorplan applies it.
r12-final: eco-src
	$(R12_MAKE) top-synth
	python3 flow/release_1_2/network_names.py flow/vdsp_top/network_cells.txt $(TOP_BUILD)/synth/vdsp_top.v $(R12_BUILD)/synth/vdsp_top.v
	$(R12_MAKE) top-final

r12-signoff: r12-final
	signoff run signoff/vdsp_top_12.toml --out build/signoff/top_12 -j $(THREADS)
	$(MAKE) --no-print-directory r12-checks

# The project's own checks, as for the release 1.1 top.
r12-checks:
	TOP_NETLIST=$(R12_BUILD)/final/vdsp_top.v SCAN_SHIFT_TOP_OUT=$(R12_BUILD)/scan_shift tests/scan_shift_top.sh
	TOP_NETLIST=$(R12_BUILD)/final/vdsp_top.v SCAN_SHIFT_TOP_OUT=$(R12_BUILD)/scan_shift_fault tests/scan_shift_top.sh --fault
	FOUR_STATE_DESIGN=eco/design.json FOUR_STATE_OUT=$(R12_BUILD)/four_state tests/four_state.sh
	$(R12_MAKE) flat-timing
	$(R12_MAKE) flat-views flat-views-fault
	$(R12_MAKE) top-keepout top-keepout-fault top-network top-place
	openroad -python -exit flow/check_floorplan.py $(R12_BUILD)/final/vdsp_top.odb
	openroad -python -exit tests/keepout_wire_fault.py $(R12_BUILD)/final/vdsp_top.odb $(R12_BUILD)/keepout_wire_fault.odb
	! openroad -python -exit flow/check_floorplan.py $(R12_BUILD)/keepout_wire_fault.odb
	rm -f $(R12_BUILD)/keepout_wire_fault.odb
	$(R12_MAKE) top-antenna top-pin-contact-fault

# The view list names the release's own hand-off folder.
r12-handoff: r12-final
	$(R12_MAKE) $(subst $(HANDOFF)/,$(R12_HANDOFF)/,$(call handoff_views,vdsp_top))
