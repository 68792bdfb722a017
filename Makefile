# ----------------------------------------------------------------------------
# Makefile : rxd synthesis and layout stages
# ----------------------------------------------------------------------------

BLOCK   ?= rxd
PIPES   ?= $(shell sed -n 's/^ *parameter PIPES *= *\([0-9]*\).*/\1/p' rtl/$(BLOCK).v)
THREADS ?= 8
BUILD   ?= build/flow

export BLOCK PIPES THREADS
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

include tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: ci synth floorplan place cts grt route early check-floorplan image clean FORCE

# RTL of the design, less the macros' own models
RTL_FILES ?= $(filter-out %/fakeram_256x128.v %/fakeram_256x64.v, \
    $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

CONSTRAINTS      := constraints/func.sdc constraints/shift.sdc
COMMON_SCRIPTS   := flow/lib/common.tcl flow/$(BLOCK)/setup.tcl $(CONSTRAINTS) $(wildcard $(HOOKS)/*.tcl)
FLOORPLAN_INPUTS := $(COMMON_SCRIPTS) flow/lib/floorplan.tcl flow/lib/scan.tcl \
                    flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl
PLACE_INPUTS     := $(COMMON_SCRIPTS) flow/lib/place.tcl flow/lib/scan.tcl
CTS_INPUTS       := $(COMMON_SCRIPTS) flow/lib/cts.tcl flow/$(BLOCK)/clock.tcl
GRT_INPUTS       := $(COMMON_SCRIPTS) flow/lib/grt.tcl
ROUTE_INPUTS     := $(COMMON_SCRIPTS) flow/lib/route.tcl

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage's key holds the hash of its inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on a change of content and
# never on a file's date alone.
define write_key
@mkdir -p $(@D)
@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(BUILD)/keys/synth.key: FORCE
	$(call write_key,$(RTL_FILES) $(SYNTH_SCRIPT) flow/$(BLOCK)/setup.tcl constraints/func.sdc,$(PIPES) $(THREADS) $(TOOL_VERSIONS))

$(BUILD)/keys/floorplan.key: $(BUILD)/synth/$(BLOCK).v FORCE
	$(call write_key,$< $(FLOORPLAN_INPUTS),$(PIPES) $(THREADS) $(TOOL_VERSIONS) $(CELL_AREA_UM2))

$(BUILD)/keys/place.key: $(BUILD)/floorplan/floorplan.def FORCE
	$(call write_key,$< $(PLACE_INPUTS),$(THREADS) $(TOOL_VERSIONS))

$(BUILD)/keys/cts.key: $(BUILD)/place/place.def FORCE
	$(call write_key,$< $(CTS_INPUTS),$(THREADS) $(TOOL_VERSIONS))

$(BUILD)/keys/grt.key: $(BUILD)/cts/cts.def FORCE
	$(call write_key,$< $(GRT_INPUTS),$(THREADS) $(TOOL_VERSIONS))

$(BUILD)/keys/route.key: $(BUILD)/grt/grt.def FORCE
	$(call write_key,$< $(ROUTE_INPUTS),$(THREADS) $(TOOL_VERSIONS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/$(BLOCK).v
floorplan: $(BUILD)/floorplan/floorplan.def
place: $(BUILD)/place/place.def
cts: $(BUILD)/cts/cts.def
grt: $(BUILD)/grt/grt.def
route: $(BUILD)/route/route.def

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/keys/synth.key
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_FILES)) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@$(call synth_summary,$(@D))

$(BUILD)/floorplan/floorplan.def: $(BUILD)/keys/floorplan.key
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(BUILD)/synth/$(BLOCK).v \
	    $(call lay_out,floorplan) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/reports/figures.txt

$(BUILD)/place/place.def: $(BUILD)/keys/place.key
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) FLOORPLAN=$(BUILD)/floorplan/floorplan.odb \
	    $(call lay_out,place) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/reports/figures.txt

$(BUILD)/cts/cts.def: $(BUILD)/keys/cts.key
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) PLACE=$(BUILD)/place/place.odb \
	    $(call lay_out,cts) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/reports/figures.txt

$(BUILD)/grt/grt.def: $(BUILD)/keys/grt.key
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) CTS=$(BUILD)/cts/cts.odb \
	    $(call lay_out,grt) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/reports/figures.txt

$(BUILD)/route/route.def: $(BUILD)/keys/route.key
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) GRT=$(BUILD)/grt/grt.odb \
	    $(call lay_out,route) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/reports/figures.txt

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# The layout as far as it goes, with negative routed slack failing unless
# signoff/pending lists it, the early sign-off of the placed design, and the
# floorplan check on it and on its bad case, which must fail
ci:
	@status=0; \
	$(MAKE) route || status=1; \
	if awk '/_ps / && $$2 < 0 { print "negative " $$1 " " $$2; found = 1 } END { exit !found }' $(BUILD)/route/reports/figures.txt \
	    && ! grep -qs "^$(BLOCK):slack" signoff/pending; then status=1; fi; \
	$(MAKE) early || status=1; \
	$(MAKE) check-floorplan || status=1; \
	if $(MAKE) check-floorplan CHECK_DEF=tests/cases/floorplan_bad.def > /dev/null 2>&1; then \
	    echo "FAIL the floorplan check passed tests/cases/floorplan_bad.def"; status=1; \
	else \
	    echo "PASS the floorplan check failed tests/cases/floorplan_bad.def"; \
	fi; \
	exit $$status

early: $(BUILD)/place/place.def
	signoff run signoff/$(BLOCK).toml --early $<

CHECK_DEF ?= $(BUILD)/place/place.def
check-floorplan: $(CHECK_DEF)
	DEF=$< openroad -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -E "^(PASS|FAIL)|passed"

# A picture of any stage's DEF, which is not rebuilt for it
IMAGE_DEF ?= $(BUILD)/place/place.def
image:
	DEF=$(IMAGE_DEF) IMAGE=$(basename $(IMAGE_DEF)).png openroad -gui -exit flow/lib/image.tcl > $(basename $(IMAGE_DEF)).image.log 2>&1
	@echo "wrote $(basename $(IMAGE_DEF)).png"

clean:
	rm -rf $(BUILD)
