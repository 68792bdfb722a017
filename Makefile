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

# Macro masters, from the block's setup
MACRO_NAMES := $(shell echo 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/$(BLOCK)/setup.tcl; puts $$macro_names' | tclsh)
MACRO_REGEX := ^($(subst $(eval) ,|,$(strip $(MACRO_NAMES))))$$

include tools/flow.mk

.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all ci-flow synth floorplan place cts grt route eco final views equiv hold-cells area-by-kind power-by-kind worst-paths fit-rc correlation check-margins spares spares-bad \
        early check-feeds check-floorplan image clean FORCE

# RTL of the design, less the macros' own models
RTL_FILES ?= $(filter-out $(foreach name,$(MACRO_NAMES),%/$(name).v), \
    $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

CONSTRAINTS      := constraints/func.sdc constraints/shift.sdc
COMMON_SCRIPTS   := flow/lib/common.tcl flow/$(BLOCK)/setup.tcl $(CONSTRAINTS) $(wildcard $(HOOKS)/*.tcl)
FLOORPLAN_INPUTS := $(COMMON_SCRIPTS) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/spares.tcl \
                    flow/$(BLOCK)/floorplan.tcl
PLACE_INPUTS     := $(COMMON_SCRIPTS) flow/lib/place.tcl flow/lib/scan.tcl
CTS_INPUTS       := $(COMMON_SCRIPTS) flow/lib/cts.tcl flow/lib/scan.tcl flow/$(BLOCK)/clock.tcl
GRT_INPUTS       := $(COMMON_SCRIPTS) flow/lib/grt.tcl
ROUTE_INPUTS     := $(COMMON_SCRIPTS) flow/lib/route.tcl
ECO_INPUTS       := $(COMMON_SCRIPTS) flow/lib/eco.tcl flow/lib/extract.tcl flow/$(BLOCK)/eco.tcl
FINAL_INPUTS     := $(COMMON_SCRIPTS) flow/lib/final.tcl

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

$(BUILD)/keys/eco.key: $(BUILD)/route/route.def FORCE
	$(call write_key,$< $(ECO_INPUTS),$(THREADS) $(TOOL_VERSIONS))

$(BUILD)/keys/final.key: $(BUILD)/eco/eco.def FORCE
	$(call write_key,$< $(FINAL_INPUTS),$(THREADS) $(TOOL_VERSIONS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

all: final

synth: $(BUILD)/synth/$(BLOCK).v
floorplan: $(BUILD)/floorplan/floorplan.def
place: $(BUILD)/place/place.def
cts: $(BUILD)/cts/cts.def
grt: $(BUILD)/grt/grt.def
route: $(BUILD)/route/route.def
eco: $(BUILD)/eco/eco.def
final: $(BUILD)/final/$(BLOCK).gds $(BUILD)/final/$(BLOCK).png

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

# The ECO repairs on the routed layout as sign-off extracts it, in
# OpenROAD, since the layout tool's extraction differs from sign-off's.
$(BUILD)/eco/eco.def: $(BUILD)/keys/eco.key
	@mkdir -p $(@D)
	DEF=$(BUILD)/route/route.def SPEFS=$(@D)/route.spef \
	    openroad -exit flow/lib/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	STAGE_DIR=$(@D) ROUTE=$(BUILD)/route/route.odb ROUTE_SPEF=$(@D)/route.spef \
	    $(call lay_out,eco) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/reports/figures.txt

$(BUILD)/final/$(BLOCK).def: $(BUILD)/keys/final.key
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) ECO=$(BUILD)/eco/eco.odb \
	    $(call lay_out,final) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/reports/figures.txt

# The kit's cells stream from their own GDS and the macros stay empty, as
# the kit ships no layout of them.
KIT_DIR   := $(FLOW_HOME)/platforms/asap7
CELL_GDS  := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach name,$(MACRO_NAMES),$(KIT_DIR)/lef/$(name).lef)

# $(call stream_gds,DEF,GDS)
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	    --output $(dir $(2))klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(abspath $(dir $(2)))
	GDS_ALLOW_EMPTY='$(MACRO_REGEX)' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(1) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(2) \
	    -rd tech_file=$(dir $(2))klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(dir $(2))gds.log 2>&1 || { tail -20 $(dir $(2))gds.log; exit 1; }
	@grep -iE "error|warn" $(dir $(2))gds.log | head -5 || true
endef

$(BUILD)/final/$(BLOCK).gds: $(BUILD)/final/$(BLOCK).def
	$(call stream_gds,$<,$@)

$(BUILD)/final/$(BLOCK).png: $(BUILD)/final/$(BLOCK).def
	DEF=$< IMAGE=$@ IMAGE_WIDTH=480 openroad -gui -exit flow/lib/image.tcl > $(@D)/image.log 2>&1

# Hand-off views of the routed block in FINAL_DIR: GDS, abstract LEF and
# netlist, and at each corner the timing view, the SPEF and the
# constraints of each mode
VIEWS        ?= $(BUILD)/views
FINAL_DIR    ?= $(BUILD)/final
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift

views: $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).lef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib $(VIEWS)/$(BLOCK)_$(corner).spef \
           $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode)_$(corner).sdc))

$(VIEWS)/$(BLOCK).gds: $(FINAL_DIR)/$(BLOCK).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(BLOCK).v: $(FINAL_DIR)/$(BLOCK).def
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(BLOCK).v $@

# The SPEF of both corners comes from one extraction in OpenROAD, as at
# sign-off. Each corner then has a session of its own for its timing view
# (the slow one also writes the LEF), and one for each mode's constraints.
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).spef)

$(VIEW_SPEFS) &: $(FINAL_DIR)/$(BLOCK).def flow/lib/views.tcl flow/lib/extract.tcl flow/$(BLOCK)/setup.tcl
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) FINAL=$(FINAL_DIR) VIEW_STEP=parasitics \
	    openroad -exit flow/lib/views.tcl > $(@D)/parasitics.log 2>&1 || { tail -20 $(@D)/parasitics.log; exit 1; }

$(VIEWS)/$(BLOCK)_%.lib: $(VIEWS)/$(BLOCK)_%.spef constraints/func.sdc
	STAGE_DIR=$(@D) FINAL=$(FINAL_DIR) VIEW_STEP=model VIEW_CORNER=$* \
	    $(call lay_out,views) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(VIEWS)/$(BLOCK).lef: $(VIEWS)/$(BLOCK)_slow.lib ;

$(VIEWS)/$(BLOCK)_func_%.sdc $(VIEWS)/$(BLOCK)_shift_%.sdc: $(VIEWS)/$(BLOCK)_%.spef $(CONSTRAINTS)
	for mode in $(VIEW_MODES); do \
	    STAGE_DIR=$(@D) FINAL=$(FINAL_DIR) VIEW_STEP=constraints VIEW_CORNER=$* VIEW_MODE=$$mode \
	        $(call lay_out,views) > $(@D)/$${mode}_$*.log 2>&1 || { tail -20 $(@D)/$${mode}_$*.log; exit 1; }; \
	done

# Port timing of the views at a top level against that of the sign-off run
# in SIGNOFF_TIMING, at the slow and the fast corner
COMPARE_DIR ?= $(VIEWS)/compare

.PHONY: compare-views compare-views-bad
compare-views:
	@mkdir -p $(COMPARE_DIR)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    STAGE_DIR=$(COMPARE_DIR) VIEWS=$(VIEWS) VIEW_CORNER=$$corner SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
	        $(LAYOUT) scripts/compare_views.tcl > $(COMPARE_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|DIFF|WORST)" $(COMPARE_DIR)/$$corner.log || \
	        { echo "FAIL no result, see $(COMPARE_DIR)/$$corner.log"; status=1; }; \
	done; \
	exit $$status

# A sign-off table without its reference rows, which the comparison must
# refuse
compare-views-bad:
	@mkdir -p $(VIEWS)
	@bad=$(VIEWS)/compare_bad; \
	if $(MAKE) --no-print-directory compare-views COMPARE_DIR=$$bad SIGNOFF_TIMING=tests/cases/compare_views_bad > $$bad.log 2>&1; then \
	    echo "FAIL compare-views-bad: the comparison passed tests/cases/compare_views_bad"; exit 1; \
	elif grep -q "^FAIL SS: no reference rows" $$bad.log; then \
	    echo "PASS compare-views-bad: the comparison failed on tests/cases/compare_views_bad"; \
	else \
	    echo "FAIL compare-views-bad: the comparison failed for another reason, see $$bad.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# The layout through detailed routing, judged on supplies, unrouted nets and
# router markers, then the hold ECO on the routed database, judged on slack
# that signoff/pending does not list, then the
# early sign-off and the floorplan check of the placed design, the bad case
# that must fail that check, and the proof that the final netlist equals
# the RTL, and the spare groups' reach with the case that must fail it
ci-flow:
	@status=0; \
	$(MAKE) route || status=1; \
	figures=$(BUILD)/route/reports/figures.txt; \
	awk '$$1 == "unconnected_supply_pins" && $$2 != 0 { print "FAIL " $$2 " unconnected supply pins"; bad = 1 } \
	     $$1 == "unrouted_nets" && $$2 != 0 { print "FAIL " $$2 " unrouted nets"; bad = 1 } \
	     $$1 == "router_markers" && $$2 != 0 { print "FAIL " $$2 " router markers"; bad = 1 } \
	     END { exit bad }' $$figures || status=1; \
	$(MAKE) eco || status=1; \
	if awk '/_ps / && $$2 < 0 { print "negative " $$1 " " $$2; found = 1 } END { exit !found }' $(BUILD)/eco/reports/figures.txt \
	    && ! grep -qs "^$(BLOCK):slack" signoff/pending; then echo "FAIL negative slack not in signoff/pending"; status=1; fi; \
	$(MAKE) early || status=1; \
	$(MAKE) check-feeds || status=1; \
	if $(MAKE) check-feeds FEEDS_CONFIG=tests/cases/feeds_bad.toml > /dev/null 2>&1; then \
	    echo "FAIL the feeds check passed tests/cases/feeds_bad.toml"; status=1; \
	else \
	    echo "PASS the feeds check failed tests/cases/feeds_bad.toml"; \
	fi; \
	$(MAKE) check-floorplan || status=1; \
	if $(MAKE) check-floorplan CHECK_DEF=tests/cases/floorplan_bad.def > /dev/null 2>&1; then \
	    echo "FAIL the floorplan check passed tests/cases/floorplan_bad.def"; status=1; \
	else \
	    echo "PASS the floorplan check failed tests/cases/floorplan_bad.def"; \
	fi; \
	$(MAKE) equiv || status=1; \
	$(MAKE) spares || status=1; \
	$(MAKE) spares-bad || status=1; \
	exit $$status

# The final netlist, with the ECO's cells, against the RTL
equiv: $(BUILD)/final/$(BLOCK).def
	$(call prove_equal,$(realpath $(BUILD))/equiv,$(realpath $(BUILD))/final/$(BLOCK).v,$(RTL_FILES),$(BUILD)/synth/stages)

# Hold cells by stage and by end class
hold-cells: $(BUILD)/final/$(BLOCK).def
	python3 scripts/hold_cells.py $(BUILD) hold $(MACRO_NAMES) | tee $(BUILD)/hold_cells.txt

# Cell area by kind and by unit of the final layout; AREA_BASE=LABEL=DEF
# sets another layout's final DEF beside it
AREA_BASE ?=
area-by-kind: $(BUILD)/final/$(BLOCK).def
	python3 scripts/area_by_kind.py $(AREA_BASE) "this layout=$<" --lef $(SPARE_LEFS) \
	    --macros $(MACRO_NAMES) | tee $(BUILD)/area_by_kind.txt

# Cell power on the workload at TT by kind and by unit, from the power
# check of the sign-off run in SIGNOFF_TIMING; POWER_BASE=LABEL=TSV sets
# another run's power/instances.tsv beside it
POWER_BASE ?=
power-by-kind:
	PYTHONPATH=scripts python3 scripts/power_by_kind.py $(POWER_BASE) "this layout=$(SIGNOFF_TIMING)/power/instances.tsv" \
	    --macros $(MACRO_NAMES) | tee $(BUILD)/power_by_kind.txt

# The ten worst setup paths of each group at SS and the five worst hold
# ends at FF, timed on the layout and extraction of a sign-off run, one
# corner to a session
WORST_DIR ?= $(BUILD)/worst_paths
worst-paths:
	@mkdir -p $(WORST_DIR)
	@for corner in SS FF; do \
	    STAGE_DIR=$(WORST_DIR)/$$corner LAYOUT_DB=$(SIGNOFF_TIMING)/layout/final.def \
	        SPEF=$(SIGNOFF_TIMING)/parasitics/$$corner.spef CORNER=$$corner \
	        SIGNOFF_STA=$(SIGNOFF_TIMING)/timing/func/$$corner/sta.tcl \
	        openroad -exit scripts/worst_paths.tcl < /dev/null > $(WORST_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(WORST_DIR)/$$corner.log; exit 1; }; \
	    grep "^worst setup" $(WORST_DIR)/$$corner.log; \
	done
	python3 scripts/worst_paths.py $(WORST_DIR)/SS $(WORST_DIR)/FF | tee $(WORST_DIR)/worst_paths.rst

# Layer values fitted to sign-off's extraction of the detailed route:
# flow/lib/extract.tcl extracts as sign-off does, and the fit reads that
# SPEF. The lines that it prints for the setup file are in fit.txt.
FIT_DIR ?= $(BUILD)/fit_rc
fit-rc: $(BUILD)/route/route.def
	@mkdir -p $(FIT_DIR)
	DEF=$(BUILD)/route/route.def SPEFS=$(FIT_DIR)/route.spef \
	    openroad -exit flow/lib/extract.tcl > $(FIT_DIR)/extract.log 2>&1 || { tail -20 $(FIT_DIR)/extract.log; exit 1; }
	STAGE_DIR=$(FIT_DIR) ROUTED=$(BUILD)/route/route.odb SPEF=$(FIT_DIR)/route.spef \
	    $(LAYOUT) scripts/fit_rc.tcl > $(FIT_DIR)/log 2>&1 || { tail -20 $(FIT_DIR)/log; exit 1; }
	python3 scripts/fit_rc.py $(FIT_DIR)/nets.tsv | tee $(FIT_DIR)/fit.txt

# Wire delay estimated on the route stage's own guides against that
# extracted from the detailed route, and the global-route WNS against that
# of the last sign-off timing run. WIRE_VALUES may name a file of trial
# wire values for the estimate.
SIGNOFF_TIMING  ?= build/signoff_timing
CORRELATION_DIR ?= $(BUILD)/correlation
GRT_FIGURES     ?= $(BUILD)/grt/reports/figures.txt
WIRE_VALUES     ?=
correlation: $(BUILD)/route/route.def
	@mkdir -p $(CORRELATION_DIR)
	@STAGE_DIR=$(CORRELATION_DIR) CORRELATION_STEP=estimate GLOBAL_ROUTE=$(BUILD)/grt/grt.odb WIRE_VALUES=$(WIRE_VALUES) \
	    $(LAYOUT) scripts/check_correlation.tcl > $(CORRELATION_DIR)/estimate.log 2>&1 \
	    || echo "FAIL estimate: see $(CORRELATION_DIR)/estimate.log"
	STAGE_DIR=$(CORRELATION_DIR) CORRELATION_STEP=compare ROUTED=$(BUILD)/route/route.odb GRT_FIGURES=$(GRT_FIGURES) \
	    SIGNOFF_REPORT=$(SIGNOFF_TIMING)/report.json $(LAYOUT) scripts/check_correlation.tcl > $(CORRELATION_DIR)/log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|failed$$" $(CORRELATION_DIR)/log; exit $$status

# Endpoints that met their margin after the tree and fail at sign-off
check-margins:
	tclsh scripts/check_margins.tcl $(BUILD)/cts/reports $(SIGNOFF_TIMING)

# Spare groups of a layout and their reach; SPARE_LIST=doc/spare_groups.rst
# writes the list of them that integration keeps
SPARE_LAYOUT ?= $(BUILD)/final/$(BLOCK).def
SPARE_USED   ?=
SPARE_LIST   ?=
SPARE_RUN    ?=
SPARE_LEFS   := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach name,$(MACRO_NAMES),$(KIT_DIR)/lef/$(name).lef)
spares: $(SPARE_LAYOUT)
	python3 scripts/spare_groups.py $< --lef $(SPARE_LEFS) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	    $(if $(SPARE_LIST),--list $(SPARE_LIST) --run "$(SPARE_RUN)")

# The same layout against a reach of 20 um, which it must fail
spares-bad: $(SPARE_LAYOUT)
	@if python3 scripts/spare_groups.py $< --lef $(SPARE_LEFS) --reach 20 > $(BUILD)/spares_bad.log 2>&1; then \
	    echo "FAIL spares-bad: the reach check passed at 20 um"; exit 1; \
	elif grep -q "^FAIL .* over 20.0 um" $(BUILD)/spares_bad.log; then \
	    echo "PASS spares-bad: $$(grep '^FAIL' $(BUILD)/spares_bad.log)"; \
	else \
	    echo "FAIL spares-bad: the check failed for another reason, see $(BUILD)/spares_bad.log"; exit 1; \
	fi

early: $(BUILD)/place/place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

CHECK_DEF ?= $(BUILD)/place/place.def
check-floorplan: $(CHECK_DEF)
	DEF=$< openroad -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -E "^(PASS|FAIL)|passed"

# The feed points of the sign-off configuration against those that the
# floorplan's grid puts under the bumps
FEEDS_CONFIG ?= signoff/$(BLOCK).common.toml
check-feeds: $(BUILD)/floorplan/floorplan.def
	python3 scripts/check_feeds.py $(BUILD)/floorplan/bump_feeds.toml $(FEEDS_CONFIG)

# A picture of any stage's DEF, which is not rebuilt for it
IMAGE_DEF ?= $(BUILD)/place/place.def
image:
	DEF=$(IMAGE_DEF) IMAGE=$(basename $(IMAGE_DEF)).png openroad -gui -exit flow/lib/image.tcl > $(basename $(IMAGE_DEF)).image.log 2>&1
	@echo "wrote $(basename $(IMAGE_DEF)).png"

clean:
	rm -rf $(BUILD)

include checks.mk
include ci.mk
include formal/model.mk
