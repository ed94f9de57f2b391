# FLAT TIMING
# Both levels' final netlists and extractions in one sta session for each mode
# and corner. The inputs are whole sign-off runs of the partition and the top.
THREADS ?= 4
FLAT_BUILD ?= build/flat
FLAT_QUAD_OUT ?= build/signoff/quad_full
FLAT_TOP_OUT ?= build/signoff/top_full
FLAT_SKEW_LIMIT ?= 0.8
FLAT_STA = sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: flat-timing flat-views flat-views-partition flat-views-top flat-views-fault flat-trial-views flat-trial flat-fault

# Every session runs even when one fails, so that the summary shows them all.
# A session that stops leaves no table, which the summary counts as a failure.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@for mode in func shift; do for corner in slow fast; do \
	  echo "flat timing: $$mode $$corner"; \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_QUAD_OUT=$(FLAT_QUAD_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
	    FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_REPORTS=$(FLAT_BUILD)/$$mode/$$corner \
	    $(FLAT_STA) flow/flat/flat.tcl > $(FLAT_BUILD)/$$mode-$$corner.log 2>&1 \
	    || grep -m3 "^Error" $(FLAT_BUILD)/$$mode-$$corner.log; \
	done; done
	python3 flow/flat/summary.py $(FLAT_BUILD)

# VIEWS AGAINST FLAT
# The top's sign-off times each copy by the partition's Liberty views. The
# same sessions with the views in place of the partition's netlist (the
# setup view for late and the hold view for early arrival) give each
# boundary group's worst slack, which must lie within 0.1 ns of flat
# timing's. They also time the top's own ports as its sign-off does, and the
# top's hand-off views, in a wrapper under the top's SDC, must give each
# port group's worst slack within 0.1 ns of that. It reads the flat run in
# FLAT_BUILD, so flat-timing goes first. Sign-off does not judge the views
# against the layout, so make signoff runs this after it.
# In a build folder whose top was laid out on earlier partition views, the
# top's hand-off views call for a new top; make -o with the top's final
# database keeps the layout that the views are compared on.
FLAT_VIEW_SLOW ?= $(FLAT_QUAD_VIEWS)/vdsp_quad_ss_100C_1v60.lib
FLAT_VIEW_FAST ?= $(FLAT_QUAD_VIEWS)/vdsp_quad_ff_n40C_1v95.lib
FLAT_VIEWS_OUT ?= $(FLAT_BUILD)/views
FLAT_TOP_VIEWS ?= build/handoff/vdsp_top
FLAT_TOP_VIEWS_OUT ?= $(FLAT_BUILD)/top_views
FLAT_TOP_VIEW_FILES := $(foreach pvt,ss_100C_1v60 ff_n40C_1v95,$(FLAT_TOP_VIEWS)/vdsp_top_$(pvt).lib $(FLAT_TOP_VIEWS)/vdsp_top_$(pvt)_hold.lib)

# Both comparisons run, and either failing fails the target.
flat-views: quad-views $(FLAT_TOP_VIEW_FILES)
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-views-partition || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-views-top || status=1; \
	exit $$status

flat-views-partition:
	@mkdir -p $(FLAT_VIEWS_OUT)
	@for mode in func shift; do for corner in slow fast; do \
	  echo "views against flat: $$mode $$corner"; \
	  view=$(FLAT_VIEW_SLOW); [ $$corner = fast ] && view=$(FLAT_VIEW_FAST); \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_VIEW=$$view FLAT_VIEW_HOLD=$${view%.lib}_hold.lib \
	    FLAT_REPORTS=$(FLAT_VIEWS_OUT)/$$mode/$$corner \
	    $(FLAT_STA) flow/flat/flat.tcl > $(FLAT_VIEWS_OUT)/$$mode-$$corner.log 2>&1 \
	    || grep -m3 "^Error" $(FLAT_VIEWS_OUT)/$$mode-$$corner.log; \
	done; done
	python3 flow/flat/compare_views.py $(FLAT_BUILD) $(FLAT_VIEWS_OUT)

# The reference is the partition sessions above, so this goes second.
flat-views-top:
	@mkdir -p $(FLAT_TOP_VIEWS_OUT)
	@for mode in func shift; do for corner in slow fast; do \
	  echo "top view against top: $$mode $$corner"; \
	  view=$(FLAT_TOP_VIEWS)/vdsp_top_ss_100C_1v60; [ $$corner = fast ] && view=$(FLAT_TOP_VIEWS)/vdsp_top_ff_n40C_1v95; \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_VIEW=$$view.lib FLAT_TOP_VIEW_HOLD=$${view}_hold.lib \
	    FLAT_TOP_REFERENCE=$(FLAT_VIEWS_OUT)/$$mode/$$corner FLAT_REPORTS=$(FLAT_TOP_VIEWS_OUT)/$$mode/$$corner \
	    $(FLAT_STA) flow/flat/top_view.tcl > $(FLAT_TOP_VIEWS_OUT)/$$mode-$$corner.log 2>&1 \
	    || grep -m3 "^Error" $(FLAT_TOP_VIEWS_OUT)/$$mode-$$corner.log; \
	done; done
	python3 flow/flat/compare_views.py --table ports.tsv --names top view --title "TOP VIEW AGAINST TOP" \
	  $(FLAT_VIEWS_OUT) $(FLAT_TOP_VIEWS_OUT)

# PLANTED FAULT
# A copy of the slow setup view with the setup arc of reset_n 0.3 ns later
# must fail the partition comparison on that group, and on no other.
FLAT_VIEWS_FAULT := $(FLAT_BUILD)/views_fault
flat-views-fault:
	rm -rf $(FLAT_VIEWS_FAULT)
	mkdir -p $(FLAT_VIEWS_FAULT)/views
	cp $(FLAT_VIEW_FAST) $(FLAT_VIEW_FAST:.lib=_hold.lib) $(FLAT_VIEW_SLOW:.lib=_hold.lib) $(FLAT_VIEWS_FAULT)/views/
	python3 flow/flat/move_arc.py $(FLAT_VIEW_SLOW) reset_n setup_rising 0.3 $(FLAT_VIEWS_FAULT)/views/$(notdir $(FLAT_VIEW_SLOW))
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-views-partition FLAT_VIEWS_OUT=$(FLAT_VIEWS_FAULT)/out \
	  FLAT_VIEW_SLOW=$(FLAT_VIEWS_FAULT)/views/$(notdir $(FLAT_VIEW_SLOW)) FLAT_VIEW_FAST=$(FLAT_VIEWS_FAULT)/views/$(notdir $(FLAT_VIEW_FAST)) \
	  > $(FLAT_VIEWS_FAULT)/compare.log 2>&1
	grep "^FAIL" $(FLAT_VIEWS_FAULT)/compare.log | cut -d: -f1 > $(FLAT_VIEWS_FAULT)/failures.txt
	printf "FAIL func slow max reset_n\nFAIL shift slow max reset_n\n" | diff - $(FLAT_VIEWS_FAULT)/failures.txt
	@echo "flat-views-fault: the moved arc fails the comparison as it must"

# TRIAL INPUTS
# Until the sign-off runs exist, the flow databases give a netlist of each
# level. The partition takes its flow's extraction where there is one and a
# placement estimate otherwise. The placed top gets a quick clock tree of its
# own and a placement estimate. These figures are estimates.
FLAT_TRIAL ?= build/flat/trial
FLAT_TRIAL_QUAD_DB ?= build/vdsp_quad/5_route.odb
FLAT_TRIAL_QUAD_SPEF ?= build/vdsp_quad/spef/5_route_%.spef
FLAT_TRIAL_TOP_DB ?= build/vdsp_top/placed.odb
# A top database that has its flow's clock tree (cts.odb or later) takes
# FLAT_TRIAL_TREE=0 and keeps that tree.
FLAT_TRIAL_TREE ?= 1
FLAT_QUAD_VIEWS ?= build/vdsp_quad/views
FLAT_OPENROAD = openroad -no_init -threads $(THREADS) -exit

flat-trial-views:
	mkdir -p $(FLAT_TRIAL)/logs $(FLAT_TRIAL)/quad/layout $(FLAT_TRIAL)/quad/parasitics $(FLAT_TRIAL)/top/layout $(FLAT_TRIAL)/top/parasitics
	if [ "$(FLAT_TRIAL_TREE)" = 1 ]; then \
	  FLAT_DB=$(FLAT_TRIAL_TOP_DB) FLAT_QUAD_VIEWS=$(FLAT_QUAD_VIEWS) FLAT_TREE_DB=$(FLAT_TRIAL)/top_tree.odb \
	    $(FLAT_OPENROAD) flow/flat/trial_tree.tcl > $(FLAT_TRIAL)/logs/top_tree.log 2>&1; \
	else cp $(FLAT_TRIAL_TOP_DB) $(FLAT_TRIAL)/top_tree.odb; fi
	set -e; for corner in slow fast; do \
	  FLAT_LEVEL=quad FLAT_CORNER=$$corner FLAT_DB=$(FLAT_TRIAL_QUAD_DB) FLAT_VERILOG=$(FLAT_TRIAL)/quad/layout/final.v \
	    FLAT_SPEF=$(FLAT_TRIAL)/quad/parasitics/$$corner.spef $(FLAT_OPENROAD) flow/flat/trial.tcl > $(FLAT_TRIAL)/logs/quad_$$corner.log 2>&1; \
	  extracted=$(subst %,$$corner,$(FLAT_TRIAL_QUAD_SPEF)); \
	  if [ -f $$extracted ]; then cp $$extracted $(FLAT_TRIAL)/quad/parasitics/$$corner.spef; fi; \
	  FLAT_LEVEL=top FLAT_CORNER=$$corner FLAT_DB=$(FLAT_TRIAL)/top_tree.odb FLAT_VERILOG=$(FLAT_TRIAL)/top/layout/final.v \
	    FLAT_QUAD_VIEWS=$(FLAT_QUAD_VIEWS) FLAT_SPEF=$(FLAT_TRIAL)/top/parasitics/$$corner.spef \
	    $(FLAT_OPENROAD) flow/flat/trial.tcl > $(FLAT_TRIAL)/logs/top_$$corner.log 2>&1; \
	done

flat-trial:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_BUILD=$(FLAT_TRIAL)/reports FLAT_QUAD_OUT=$(FLAT_TRIAL)/quad FLAT_TOP_OUT=$(FLAT_TRIAL)/top

# FAULT RUN
# A top netlist without u_quad3 must stop every session, so the run passes
# only when flat-timing fails.
FLAT_FAULT := build/flat/fault
flat-fault:
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)/top/layout
	cp -r $(FLAT_TOP_OUT)/parasitics $(FLAT_FAULT)/top/
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r'\n\s*vdsp_quad u_quad3 \(.*?\);', '', text, flags=re.S); \
	  assert count == 1; open(sys.argv[2], 'w').write(text)" $(FLAT_TOP_OUT)/layout/final.v $(FLAT_FAULT)/top/layout/final.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_BUILD=$(FLAT_FAULT)/reports FLAT_TOP_OUT=$(FLAT_FAULT)/top
