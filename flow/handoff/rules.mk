# HAND-OFF
# Views of both levels for integration, from the final databases that the
# levels' own rules write.
HANDOFF := build/handoff
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_OPENROAD = openroad -no_init -threads $(THREADS) -exit
HANDOFF_LOG = 2>&1 | tee $(HANDOFF)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0
HANDOFF_QUAD_DB := $(QUAD_FINAL)/vdsp_quad.odb
HANDOFF_TOP_DB := $(TOP_BUILD)/final/vdsp_top.odb

HANDOFF_PVT := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC := slow typical fast
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(HANDOFF_PVT:%=_%.lib) $(HANDOFF_PVT:%=_%_hold.lib) $(HANDOFF_RC:%=_%.spef) _func.sdc _shift.sdc)
PIN_TABLES := doc/pins_vdsp_quad.rst doc/pins_vdsp_top.rst

.PHONY: handoff pin-tables

handoff: $(call handoff_views,vdsp_quad) $(call handoff_views,vdsp_top) $(PIN_TABLES)
pin-tables: $(PIN_TABLES)

# LAYOUT AND NETLISTS
# The final rules write the netlist beside the database.
$(HANDOFF)/vdsp_quad/vdsp_quad.gds: $(QUAD_FINAL)/vdsp_quad.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vdsp_top/vdsp_top.gds: $(TOP_BUILD)/final/vdsp_top.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vdsp_quad/vdsp_quad.v: $(HANDOFF_QUAD_DB)
	mkdir -p $(@D)
	cp $(QUAD_FINAL)/vdsp_quad.v $@

$(HANDOFF)/vdsp_top/vdsp_top.v: $(HANDOFF_TOP_DB)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/final/vdsp_top.v $@

# PARASITICS
# Each corner in a session of its own, with the levels' extraction scripts.
$(HANDOFF)/vdsp_quad/vdsp_quad_%.spef: $(HANDOFF_QUAD_DB) flow/vdsp_quad/extract.tcl
	mkdir -p $(@D) $(HANDOFF)/logs
	QUAD_DB=$< QUAD_CORNER=$* QUAD_SPEF=$@ $(HANDOFF_OPENROAD) flow/vdsp_quad/extract.tcl $(call HANDOFF_LOG,vdsp_quad_extract_$*)

$(HANDOFF)/vdsp_top/vdsp_top_%.spef: $(HANDOFF_TOP_DB) $(TOP_FLOW)/extract.tcl
	mkdir -p $(@D) $(HANDOFF)/logs
	TOP_DB=$< TOP_CORNER=$* TOP_SPEF=$@ $(HANDOFF_OPENROAD) $(TOP_FLOW)/extract.tcl $(call HANDOFF_LOG,vdsp_top_extract_$*)

# The top's script knows the slow and fast rules only. The partition's
# script is the same one with the nominal rules added.
$(HANDOFF)/vdsp_top/vdsp_top_typical.spef: $(HANDOFF_TOP_DB) flow/vdsp_quad/extract.tcl
	mkdir -p $(@D) $(HANDOFF)/logs
	QUAD_DB=$< QUAD_CORNER=typical QUAD_SPEF=$@ $(HANDOFF_OPENROAD) flow/vdsp_quad/extract.tcl $(call HANDOFF_LOG,vdsp_top_extract_typical)

# TIMING VIEWS
# One corner a session, because with several loaded the fast view gets the
# slow corner's clock-to-output. The top reads the partition's and the
# SRAM's Liberty at each corner, as its flow does. Each session writes the
# setup view and, beside it, the hold view.
HANDOFF_SCRIPTS := flow/handoff/libraries.tcl
HANDOFF_VIEW_SCRIPTS := flow/handoff/timing_view.tcl flow/handoff/timing_model.tcl flow/handoff/liberty_view.py
HANDOFF_QUAD_INPUTS = $(HANDOFF_QUAD_DB) $(HANDOFF_RC:%=$(HANDOFF)/vdsp_quad/vdsp_quad_%.spef) $(HANDOFF_CONSTRAINTS)/vdsp_quad.sdc $(HANDOFF_SCRIPTS)
HANDOFF_TOP_INPUTS = $(HANDOFF_TOP_DB) $(HANDOFF_RC:%=$(HANDOFF)/vdsp_top/vdsp_top_%.spef) $(HANDOFF_CONSTRAINTS)/vdsp_top.sdc $(HANDOFF_SCRIPTS) \
  $(QUAD_SLOW_LIB) $(QUAD_TYPICAL_LIB) $(QUAD_FAST_LIB) $(patsubst %.lib,%_hold.lib,$(QUAD_SLOW_LIB) $(QUAD_TYPICAL_LIB) $(QUAD_FAST_LIB)) \
  $(TOP_BUILD)/views/$(TOP_SRAM).lib
HANDOFF_QUAD_LIBS := $(HANDOFF_PVT:%=$(HANDOFF)/vdsp_quad/vdsp_quad_%.lib)
HANDOFF_TOP_LIBS := $(HANDOFF_PVT:%=$(HANDOFF)/vdsp_top/vdsp_top_%.lib)

$(HANDOFF_QUAD_LIBS): $(HANDOFF)/vdsp_quad/vdsp_quad_%.lib: $(HANDOFF_QUAD_INPUTS) $(HANDOFF_VIEW_SCRIPTS)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_LEVEL=vdsp_quad HANDOFF_DB=$(HANDOFF_QUAD_DB) HANDOFF_PVT=$* HANDOFF_OUT=$(@D) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	  $(HANDOFF_OPENROAD) flow/handoff/timing_view.tcl $(call HANDOFF_LOG,vdsp_quad_view_$*)

$(HANDOFF_TOP_LIBS): $(HANDOFF)/vdsp_top/vdsp_top_%.lib: $(HANDOFF_TOP_INPUTS) $(HANDOFF_VIEW_SCRIPTS)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_LEVEL=vdsp_top HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_PVT=$* HANDOFF_OUT=$(@D) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	  QUAD_TYPICAL_LIB=$(QUAD_TYPICAL_LIB) $(HANDOFF_OPENROAD) flow/handoff/timing_view.tcl $(call HANDOFF_LOG,vdsp_top_view_$*)

$(HANDOFF_QUAD_LIBS:.lib=_hold.lib) $(HANDOFF_TOP_LIBS:.lib=_hold.lib): %_hold.lib: %.lib
	test -f $@

# CONSTRAINTS
# Each mode with SIGNOFF_MODE set, after the slow and fast extractions, since
# the port budgets are set against a register at the mean clock arrival.
$(HANDOFF)/vdsp_quad/vdsp_quad_%.sdc: $(HANDOFF_QUAD_INPUTS) flow/handoff/constraints.tcl
	mkdir -p $(HANDOFF)/logs
	SIGNOFF_MODE=$* HANDOFF_LEVEL=vdsp_quad HANDOFF_DB=$(HANDOFF_QUAD_DB) HANDOFF_OUT=$(@D) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	  $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl $(call HANDOFF_LOG,vdsp_quad_sdc_$*)

$(HANDOFF)/vdsp_top/vdsp_top_%.sdc: $(HANDOFF_TOP_INPUTS) flow/handoff/constraints.tcl
	mkdir -p $(HANDOFF)/logs
	SIGNOFF_MODE=$* HANDOFF_LEVEL=vdsp_top HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(@D) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	  QUAD_TYPICAL_LIB=$(QUAD_TYPICAL_LIB) $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl $(call HANDOFF_LOG,vdsp_top_sdc_$*)

# ABSTRACTS
# OpenROAD's abstract has no antenna areas, so the partition's script adds
# them at either level.
$(HANDOFF)/vdsp_quad/vdsp_quad.lef: $(HANDOFF_QUAD_DB) flow/handoff/abstract.tcl flow/vdsp_quad/lef_antenna.py
	mkdir -p $(@D) $(HANDOFF)/logs
	HANDOFF_DB=$< HANDOFF_LEF=$@.partial HANDOFF_BLOAT=1 $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl $(call HANDOFF_LOG,vdsp_quad_abstract)
	openroad -python -exit flow/vdsp_quad/lef_antenna.py $< $@.partial $(call HANDOFF_LOG,vdsp_quad_antenna)
	mv $@.partial $@

$(HANDOFF)/vdsp_top/vdsp_top.lef: $(HANDOFF_TOP_DB) flow/handoff/abstract.tcl flow/vdsp_quad/lef_antenna.py
	mkdir -p $(@D) $(HANDOFF)/logs
	HANDOFF_DB=$< HANDOFF_LEF=$@.partial HANDOFF_BLOAT=0 $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl $(call HANDOFF_LOG,vdsp_top_abstract)
	openroad -python -exit flow/vdsp_quad/lef_antenna.py $< $@.partial $(call HANDOFF_LOG,vdsp_top_antenna)
	mv $@.partial $@

# PIN TABLES
doc/pins_vdsp_quad.rst: $(HANDOFF_QUAD_DB) flow/handoff/pin_order.py
	openroad -python -exit flow/handoff/pin_order.py $< $@

doc/pins_vdsp_top.rst: $(HANDOFF_TOP_DB) flow/handoff/pin_order.py
	openroad -python -exit flow/handoff/pin_order.py $< $@
