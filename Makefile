# Kieserite-VDSP build: RTL checks, both flow levels and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
QUAD_RTL := rtl/vdsp_pkg.sv rtl/vdsp_clock_gate.sv rtl/vdsp_regfile.sv rtl/vdsp_multiplier.sv rtl/vdsp_alu.sv rtl/vdsp_slice.sv rtl/vdsp_quad.sv
# The flow runs of record used 6 threads. Placement and routing results depend
# on the thread count, so the same count repeats them.
THREADS ?= 6

# CONTENT STAMPS
# A stamp file is rewritten only when the content of its inputs changes, so a
# fresh checkout with new file dates reruns no stage. A top built from other
# sources gives its stages' stamps a prefix of its own (TOP_STAMPS).
stamp = $(shell mkdir -p build/stamps; f=build/stamps/$(if $(filter top-%,$(1)),$(TOP_STAMPS))$(1).md5; n=$$(cat $(2) | md5sum); [ -f $$f ] && [ "$$(cat $$f)" = "$$n" ] || echo "$$n" > $$f; echo $$f)

help:
	@echo "make test        the checks that CI runs (summary at the end)"
	@echo "make quad-place  partition through global and detailed placement"
	@echo "make top-place   top level through placement"
	@echo "make flat-timing flat timing and skew of both levels from their sign-off runs"
	@echo "make signoff     every level from a clean checkout, then sign-off"
	@echo "make handoff     GDS, LEF, Liberty, SPEF, SDC and netlists of both levels, and the pin tables"
	@echo "make r12-final   the release 1.2 top from the patched sources"
	@echo "make r12-signoff sign-off and own checks of the release 1.2 top"
	@echo "make r12-handoff hand-off views of the release 1.2 top"

-include flow/vdsp_quad/rules.mk
-include flow/vdsp_top/rules.mk
-include flow/flat/rules.mk
-include flow/handoff/rules.mk
-include flow/release_1_2/rules.mk

# CONTINUOUS INTEGRATION
# Every check writes build/ci/NAME.log and, when it passes, build/ci/NAME.ok.
CI_CHECKS := cases register-count top-function quad-function four-state four-state-fault \
  quad-flow quad-early quad-floorplan quad-floorplan-fault top-flow top-early patch-function patch-fault antenna-fault
CI_LOG = > build/ci/$(1).log 2>&1 && touch build/ci/$(1).ok

test:
	@rm -rf build/ci
	@mkdir -p build/ci
	-@$(MAKE) --no-print-directory -k -j 6 $(addprefix ci-,$(CI_CHECKS))
	@failed=0; for check in $(CI_CHECKS); do \
	  if [ -f build/ci/$$check.ok ]; then echo "PASS $$check"; \
	  else echo "FAIL $$check: last lines of build/ci/$$check.log"; tail -15 build/ci/$$check.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(CI_CHECKS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

ci-cases:
	python3 model/make_cases.py --check $(call CI_LOG,cases)

ci-register-count:
	tests/register_count.sh $(call CI_LOG,register-count)

ci-top-function:
	signoff run signoff/vdsp_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j $(THREADS) $(call CI_LOG,top-function)

ci-quad-function:
	signoff run signoff/vdsp_quad.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_quad -j $(THREADS) $(call CI_LOG,quad-function)

# The release 1.2 change: its patched sources, model cases and bench.
ci-patch-function:
	{ $(MAKE) --no-print-directory eco-src && (cd $(ECO_SRC) && python3 model/make_cases.py --check) && \
	  signoff run signoff/vdsp_top_12.toml --only lock,design,bench,mutants --out build/signoff/ci_12 -j $(THREADS); } \
	  $(call CI_LOG,patch-function)

# Planted faults of the read-and-clear change must fail its bench run.
ci-patch-fault: ci-patch-function
	tests/read_clear_fault.sh $(call CI_LOG,patch-fault)

ci-four-state:
	tests/four_state.sh $(call CI_LOG,four-state)

ci-four-state-fault:
	tests/four_state.sh --fault $(call CI_LOG,four-state-fault)

# The GDS antenna check on small drawn cases, each against its hand figures,
# the areas that --pin-areas measures at a labelled pin included.
ci-antenna-fault:
	python3 tests/antenna_gds_fault.py build/ci/antenna_cases $(call CI_LOG,antenna-fault)

ci-quad-flow:
	$(MAKE) --no-print-directory quad-ci $(call CI_LOG,quad-flow)

ci-quad-early: ci-quad-flow
	signoff run signoff/vdsp_quad.toml --early build/vdsp_quad/3_1_global_place.odb --out build/signoff/ci_quad_early -j $(THREADS) $(call CI_LOG,quad-early)

ci-quad-floorplan: ci-quad-flow
	openroad -python -exit flow/check_floorplan.py build/vdsp_quad/3_1_global_place.odb --require-scan \
	  --start build/vdsp_quad/2_floorplan.odb $(call CI_LOG,quad-floorplan)

# A floorplan with a quarter more cells must fail the starting utilization.
ci-quad-floorplan-fault: ci-quad-flow
	{ openroad -python -exit tests/starting_utilization_fault.py build/vdsp_quad/2_floorplan.odb build/ci/utilization_fault.odb && \
	  ! openroad -python -exit flow/check_floorplan.py build/vdsp_quad/3_1_global_place.odb --start build/ci/utilization_fault.odb \
	    > build/ci/utilization_fault.log 2>&1 && grep "^FAIL  starting utilization" build/ci/utilization_fault.log; } $(call CI_LOG,quad-floorplan-fault)

# The top in CI reads views of the placed partition, written into its own
# folder, and builds in its own folder too. The views must exist before the
# top's rules are read, so two make runs are used, and the view names are
# given, since the first run exports its own.
CI_QUAD_VIEWS := build/ci/quad_views
CI_TOP_BUILD := build/ci/vdsp_top

ci-top-flow: ci-quad-flow
	$(MAKE) --no-print-directory quad-place > build/ci/quad-place.log 2>&1
	set -e; for corner in slow fast typical; do \
	  QUAD_CORNER=$$corner QUAD_VIEWS_OUT=$(CI_QUAD_VIEWS) openroad -no_init -exit -threads $(THREADS) flow/vdsp_quad/views_placed.tcl; \
	done >> build/ci/quad-place.log 2>&1
	$(MAKE) --no-print-directory -j1 top-ci QUAD_VIEWS=$(CI_QUAD_VIEWS) TOP_BUILD=$(CI_TOP_BUILD) \
	  QUAD_SLOW_LIB=$(CI_QUAD_VIEWS)/vdsp_quad_ss_100C_1v60.lib QUAD_FAST_LIB=$(CI_QUAD_VIEWS)/vdsp_quad_ff_n40C_1v95.lib \
	  QUAD_TYPICAL_LIB=$(CI_QUAD_VIEWS)/vdsp_quad_tt_025C_1v80.lib $(call CI_LOG,top-flow)

ci-top-early: ci-top-flow
	signoff run signoff/vdsp_top.toml --early $(CI_TOP_BUILD)/placed.odb --out build/signoff/ci_top_early -j $(THREADS) $(call CI_LOG,top-early)

# SIGN-OFF
# Every level from a clean checkout, release 1.1's top and then release
# 1.2's, each followed by the sign-off command and the project's own checks:
# flat timing, both timing-view comparisons, the keep-out, the network's net
# lengths and the floorplan checks. It takes hours and runs outside CI.
# flow/signoff.sh runs the steps in three groups side by side (the partition,
# each top), each step in its own make.
signoff:
	THREADS=$(THREADS) flow/signoff.sh

.PHONY: help test signoff $(addprefix ci-,$(CI_CHECKS))
