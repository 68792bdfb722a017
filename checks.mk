# ----------------------------------------------------------------------------
# checks.mk : four-state, scan shift, Vt mix and drive strength checks
# ----------------------------------------------------------------------------

BLOCK     ?= rxd
BUILD     ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
export BLOCK FLOW_HOME

include tools/checks.mk

CHECKS       ?= build/checks
CHECK_TIME_S ?= 900
KIT_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_NAMES  ?= $(shell echo 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/$(BLOCK)/setup.tcl; puts $$macro_names' | tclsh)
MACRO_MODELS := $(foreach name,$(MACRO_NAMES),rtl/$(name).v)
DESIGN_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The newest routed layout, so that a final netlist left from an older
# route is never judged in place of a new one
ROUTED_LAYOUTS := $(BUILD)/final/$(BLOCK).v $(BUILD)/final/$(BLOCK).def $(BUILD)/eco/eco.def \
                  $(BUILD)/route/$(BLOCK).v $(BUILD)/route/route.def
FINAL_LAYOUT   ?= $(if $(wildcard $(ROUTED_LAYOUTS)),$(shell ls -t $(wildcard $(ROUTED_LAYOUTS)) | head -1),$(BUILD)/route/route.def)

.PHONY: checks four-state four-state-bad scan-shift scan-shift-bad slvt slvt-bad drives drives-bad

# Every check and bad case runs, whatever the others give
checks:
	@status=0; \
	for target in four-state four-state-bad scan-shift scan-shift-bad slvt slvt-bad drives drives-bad; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# $(call verdict,NAME,LOG): a run passes with exit status 0 and its own PASS
# line alone, so that a crash or a time-out is never taken for a pass.
define verdict
status=$$?; \
if [ $$status -eq 0 ] && grep -q "^PASS $(1):" $(2) && ! grep -q "^FAIL" $(2); then \
    grep "^PASS $(1):" $(2); \
else \
    grep -h "^FAIL $(1):" $(2) || echo "FAIL $(1): exit status $$status and no verdict, see $(2)"; \
    exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Four-state simulation of the RTL
# ----------------------------------------------------------------------------

# The clock gate wrapper instantiates the kit's ICG cell, whose model lies
# in the kit's sequential cell file.
ICG_MODEL := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call four_state_run,FOLDER,RTL FILES)
define four_state_run
rm -rf $(1); \
mkdir -p $(1); \
test -f $(ICG_MODEL) || { echo "FAIL four-state: no kit model $(ICG_MODEL)"; exit 1; }; \
printf "%s\n" $(2) $(MACRO_MODELS) scripts/four_state.sv > $(1)/files.f; \
timeout $(CHECK_TIME_S) $(call simulate,four_state,$(call sim_file_list,$(1)/files.f) $(call sim_library,$(ICG_MODEL))) > $(1)/log 2>&1; \
echo "exit $$?" >> $(1)/log
endef

four-state:
	@$(call four_state_run,$(CHECKS)/four_state,$(DESIGN_RTL))
	@tail -1 $(CHECKS)/four_state/log | grep -q "^exit 0$$"; $(call verdict,four-state,$(CHECKS)/four_state/log)

# The same run on a copy of the RTL in which res0_valid has no reset. It
# must fail on that register.
four-state-bad:
	@rm -rf $(CHECKS)/four_state_bad_rtl
	@mkdir -p $(CHECKS)/four_state_bad_rtl
	@cp -r rtl $(CHECKS)/four_state_bad_rtl/
	@patch -s -p1 -d $(CHECKS)/four_state_bad_rtl < tests/cases/four_state_bad.patch \
	    || { echo "FAIL four-state-bad: tests/cases/four_state_bad.patch no longer applies"; exit 1; }
	@$(call four_state_run,$(CHECKS)/four_state_bad,$(addprefix $(CHECKS)/four_state_bad_rtl/,$(DESIGN_RTL)))
	@log=$(CHECKS)/four_state_bad/log; \
	if ! tail -1 $$log | grep -q "^exit 0$$" && grep -q "^FAIL four-state: .* first res0_valid" $$log; then \
	    echo "PASS four-state-bad: the check failed on tests/cases/four_state_bad.patch, $$(grep -o 'first res0_valid.*' $$log)"; \
	else \
	    echo "FAIL four-state-bad: the check did not fail on res0_valid, see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan shift through every chain of the final netlist
# ----------------------------------------------------------------------------

SCAN := $(CHECKS)/scan

# Kit cell models for every Vt. The kit ships RVT models alone, so the LVT
# and SLVT ones are copies under the other names.
KIT_CELL_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
CELL_MODELS     := $(foreach vt,R L SL,$(patsubst $(KIT_MODELS)/%.v,$(CHECKS)/models/%_$(vt).v,$(KIT_CELL_MODELS)))

$(CHECKS)/models/done: checks.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL scan-shift: no kit cell models in $(KIT_MODELS)"; exit 1; }
	@for vt in R L SL; do \
	    for model in $(KIT_CELL_MODELS); do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	    done; \
	done
	@touch $@

# Chains traced from the layout, with the netlist written from it and a
# copy that bypasses one flop. The trace is redone when the layout changes.
$(SCAN)/chains.svh: scripts/scan_chains.tcl FORCE
	@test -f $(FINAL_LAYOUT) || { echo "FAIL scan-shift: no layout $(FINAL_LAYOUT)"; exit 1; }
	@if [ ! -f $@ ] || [ $(FINAL_LAYOUT) -nt $@ ] || [ $< -nt $@ ]; then \
	    mkdir -p $(@D); rm -f $@; \
	    LAYOUT=$(FINAL_LAYOUT) OUT=$(@D) timeout $(CHECK_TIME_S) openroad -exit $< > $(@D)/chains.log 2>&1 \
	        || { tail -12 $(@D)/chains.log | grep -E "^scan (fault|trace)" || tail -3 $(@D)/chains.log; \
	             echo "FAIL scan-shift: chains of $(FINAL_LAYOUT) not traced, see $(@D)/chains.log"; rm -f $@; exit 1; }; \
	    grep "^scan chains:" $(@D)/chains.log; \
	fi

# $(call scan_run,NETLIST,LOG)
define scan_run
timeout $(CHECK_TIME_S) $(call gate_simulate,scan_shift,$(call sim_include,$(SCAN)) \
    $(call sim_library,$(CELL_MODELS)) $(MACRO_MODELS) $(1) scripts/scan_shift.sv) > $(2) 2>&1; \
echo "exit $$?" >> $(2)
endef

scan-shift: $(CHECKS)/models/done $(SCAN)/chains.svh
	@$(call scan_run,$(SCAN)/$(BLOCK).v,$(SCAN)/shift.log)
	@tail -1 $(SCAN)/shift.log | grep -q "^exit 0$$"; $(call verdict,scan-shift,$(SCAN)/shift.log)

# The copy with one flop bypassed must fail on that chain alone.
scan-shift-bad: $(CHECKS)/models/done $(SCAN)/chains.svh
	@$(call scan_run,$(SCAN)/$(BLOCK)_bypass.v,$(SCAN)/bypass.log)
	@log=$(SCAN)/bypass.log; \
	chain=$$(sed -n 's/^bypass copy: chain \([0-9]*\) .*/\1/p' $(SCAN)/chains.log); \
	failing=$$(awk '/^chain +[0-9]+ +length/ && ($$10 > 0 || /early/) { print $$2 }' $$log | tr '\n' ' '); \
	if [ -n "$$chain" ] && ! tail -1 $$log | grep -q "^exit 0$$" && grep -q "^FAIL scan-shift:" $$log && [ "$$failing" = "$$chain " ]; then \
	    echo "PASS scan-shift-bad: the check failed on chain $$chain alone, with one flop bypassed"; \
	else \
	    echo "FAIL scan-shift-bad: bypassed chain '$$chain', failing chains '$$failing', see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# SLVT share of the final layout
# ----------------------------------------------------------------------------

slvt:
	@timeout $(CHECK_TIME_S) tclsh scripts/count_vt.tcl $(FINAL_LAYOUT)

slvt-bad:
	@mkdir -p $(CHECKS)
	@if timeout $(CHECK_TIME_S) tclsh scripts/count_vt.tcl tests/cases/slvt_bad.def > $(CHECKS)/slvt_bad.log 2>&1; then \
	    echo "FAIL slvt-bad: the check passed tests/cases/slvt_bad.def"; exit 1; \
	elif grep -q "^FAIL slvt: .*SLVT" $(CHECKS)/slvt_bad.log; then \
	    echo "PASS slvt-bad: the check failed on tests/cases/slvt_bad.def, $$(grep -o '[0-9]* of [0-9]* cells SLVT ([0-9.]*%' $(CHECKS)/slvt_bad.log))"; \
	else \
	    echo "FAIL slvt-bad: the check failed for another reason, see $(CHECKS)/slvt_bad.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Drive strength of the final layout
# ----------------------------------------------------------------------------

drives:
	@timeout $(CHECK_TIME_S) tclsh scripts/drive_strength.tcl $(FINAL_LAYOUT)

drives-bad:
	@mkdir -p $(CHECKS)
	@if timeout $(CHECK_TIME_S) tclsh scripts/drive_strength.tcl tests/cases/drives_bad.def > $(CHECKS)/drives_bad.log 2>&1; then \
	    echo "FAIL drives-bad: the check passed tests/cases/drives_bad.def"; exit 1; \
	elif grep -q "^FAIL drives: 1 sub-unit drive cells" $(CHECKS)/drives_bad.log; then \
	    echo "PASS drives-bad: the check failed on tests/cases/drives_bad.def, $$(grep -o 'HB1xp67_ASAP7_75t_R 1' $(CHECKS)/drives_bad.log)"; \
	else \
	    echo "FAIL drives-bad: the check failed for another reason, see $(CHECKS)/drives_bad.log"; exit 1; \
	fi

FORCE:

# ----------------------------------------------------------------------------
# Clock insertion delay and skew of the routed layout
# ----------------------------------------------------------------------------

# Parasitics: each corner's SPEF of the sign-off run in SIGNOFF_DIR, else
# CLOCK_SPEF, else an extraction in the session
CLOCK_FIGURES ?= build/clock_figures
CLOCK_LAYOUT  ?= $(BUILD)/final/$(BLOCK).odb
CLOCK_SDC     ?= constraints/func.sdc
CLOCK_SPEF    ?=
SIGNOFF_DIR   ?=
CLOCK_THREADS ?= 4

.PHONY: clock-figures clock-figures-bad

# $(call clock_session,FOLDER,CORNER,SDC,SPEF,SIGNOFF FOLDER): one corner
# in a session of its own, so that no figure mixes the corners
define clock_session
rm -rf $(1); \
mkdir -p $(1); \
STAGE_DIR=$(1) CORNER=$(2) ROUTED=$(CLOCK_LAYOUT) CLOCK_SDC=$(3) SPEF=$(4) SIGNOFF_DIR=$(5) THREADS=$(CLOCK_THREADS) \
    timeout $(CHECK_TIME_S) $(LAYOUT) scripts/clock_figures.tcl > $(1)/log 2>&1
endef

clock-figures:
	@test -f $(CLOCK_LAYOUT) || { echo "FAIL clock-figures: no layout $(CLOCK_LAYOUT)"; exit 1; }
	@status=0; \
	rm -f $(CLOCK_FIGURES)/clock_figures.tsv $(CLOCK_FIGURES)/clock_figures.txt; \
	for corner in slow fast; do \
	    log=$(CLOCK_FIGURES)/$$corner/log; \
	    if $(call clock_session,$(CLOCK_FIGURES)/$$corner,$$corner,$(CLOCK_SDC),$(CLOCK_SPEF),$(SIGNOFF_DIR)); then \
	        grep -h "^session" $$log; \
	    else \
	        status=1; \
	        grep -h "^FAIL" $$log || echo "FAIL clock-figures: the $$corner session stopped without a reason, see $$log"; \
	    fi; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	table=$(CLOCK_FIGURES)/clock_figures; \
	{ head -1 $(CLOCK_FIGURES)/slow/figures.tsv \
	    && tail -q -n +2 $(CLOCK_FIGURES)/slow/figures.tsv $(CLOCK_FIGURES)/fast/figures.tsv; } > $$table.tsv \
	    && cut -f 1-8,11,12 $$table.tsv | column -t -s "$$(printf '\t')" > $$table.txt \
	    && { echo; grep -h "^parasitics" $(CLOCK_FIGURES)/slow/log $(CLOCK_FIGURES)/fast/log; } >> $$table.txt \
	    && cat $$table.txt

# ring_clk moved onto a data port has no sinks, and a sign-off folder with
# no parasitics gives no SPEF. The script must fail on each.
clock-figures-bad:
	@test -f $(CLOCK_LAYOUT) || { echo "FAIL clock-figures-bad: no layout $(CLOCK_LAYOUT)"; exit 1; }
	@bad=$(CLOCK_FIGURES)/bad; \
	$(call clock_session,$$bad/sinks,slow,tests/cases/clock_figures_bad.sdc,,); sinks=$$?; \
	$(call clock_session,$$bad/spef,slow,$(CLOCK_SDC),,$$bad/no_signoff); spef=$$?; \
	if [ $$sinks -ne 0 ] && grep -q "^FAIL clock-figures: ring_clk has no sinks" $$bad/sinks/log \
	    && [ $$spef -ne 0 ] && grep -q "^FAIL clock-figures: no SPEF" $$bad/spef/log; then \
	    echo "PASS clock-figures-bad: the script failed on tests/cases/clock_figures_bad.sdc and on a missing SPEF"; \
	    grep -h "^FAIL" $$bad/sinks/log $$bad/spef/log | sed 's/^/    /'; \
	else \
	    echo "FAIL clock-figures-bad: exit status $$sinks for the bad constraints and $$spef for the missing SPEF, see $$bad"; \
	    exit 1; \
	fi
