# Kieserite-VDSP build: RTL checks, both flow levels and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
QUAD_RTL := rtl/vdsp_pkg.sv rtl/vdsp_clock_gate.sv rtl/vdsp_regfile.sv rtl/vdsp_multiplier.sv rtl/vdsp_alu.sv rtl/vdsp_slice.sv rtl/vdsp_quad.sv
THREADS ?= 4

# CONTENT STAMPS
# A stamp file is rewritten only when the content of its inputs changes, so a
# fresh checkout with new file dates reruns no stage.
stamp = $(shell mkdir -p build/stamps; f=build/stamps/$(1).md5; n=$$(cat $(2) | md5sum); [ -f $$f ] && [ "$$(cat $$f)" = "$$n" ] || echo "$$n" > $$f; echo $$f)

help:
	@echo "make test        RTL bench and the project's own checks, as CI runs them"
	@echo "make quad-place  partition through global and detailed placement"
	@echo "make top-place   top level through placement"
	@echo "make signoff     every level from a clean checkout, then sign-off"

-include flow/vdsp_quad/rules.mk
-include flow/vdsp_top/rules.mk

.PHONY: help
