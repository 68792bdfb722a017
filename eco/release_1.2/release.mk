# ----------------------------------------------------------------------------
# release.mk : release 1.2, a metal-only change of the base
# ----------------------------------------------------------------------------

# The base is the layout that the stages above build. Release 1.2 takes
# its routed database and changes only nets and wires, from the patch
# file, and its RTL and bench are the base's with the source patch applied.
RELEASE        ?= $(BUILD)/release
RELEASE_SRC    ?= build/release_src
PATCH_FILE     := eco/uncorrected_alarm.eco
SOURCE_PATCH   := eco/uncorrected_alarm.patch
RELEASE_CONFIG := signoff/$(BLOCK)_1v2.toml
RELEASE_RTL    := $(addprefix $(RELEASE_SRC)/,$(RTL_FILES))
PATCH_INPUTS   := $(COMMON_SCRIPTS) flow/lib/patch.tcl $(PATCH_FILE)

.PHONY: release release-source release-synth equiv-release metal-only metal-only-bad spare-list \
        signoff-release ci-release port-study

release: $(RELEASE)/$(BLOCK).gds $(RELEASE)/$(BLOCK).png

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A copy of the RTL and bench with the source patch, and a design
# description that names the copy
release-source: $(RELEASE_SRC)/design.json

$(BUILD)/keys/release_source.key: FORCE
	$(call write_key,design.json $(SOURCE_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv)),)

$(RELEASE_SRC)/design.json: $(BUILD)/keys/release_source.key
	rm -rf $(RELEASE_SRC)/rtl $(RELEASE_SRC)/tb
	mkdir -p $(RELEASE_SRC)
	cp -r rtl tb $(RELEASE_SRC)/
	patch -s -p1 -d $(RELEASE_SRC) < $(SOURCE_PATCH)
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    moved = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	    design["files"] = [moved(path) for path in design["files"]]; \
	    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(RELEASE_SRC)

# Synthesis of the changed RTL, which the release's equivalence proofs
# compare against
release-synth: $(RELEASE_SRC)/synth/$(BLOCK).v

$(BUILD)/keys/release_synth.key: $(RELEASE_SRC)/design.json FORCE
	$(call write_key,$(RELEASE_RTL) $(SYNTH_SCRIPT) flow/$(BLOCK)/setup.tcl constraints/func.sdc,$(PIPES) $(THREADS) $(TOOL_VERSIONS))

$(RELEASE_SRC)/synth/$(BLOCK).v: $(BUILD)/keys/release_synth.key
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RELEASE_RTL)) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@$(call synth_summary,$(@D))

# ----------------------------------------------------------------------------
# Patch stage
# ----------------------------------------------------------------------------

$(BUILD)/keys/release.key: $(BUILD)/final/$(BLOCK).def FORCE
	$(call write_key,$< $(PATCH_INPUTS),$(THREADS) $(TOOL_VERSIONS))

$(RELEASE)/$(BLOCK).def: $(BUILD)/keys/release.key
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) BASE=$(BUILD)/final/$(BLOCK).odb PATCH=$(PATCH_FILE) \
	    $(call lay_out,patch) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/reports/figures.txt

$(RELEASE)/$(BLOCK).gds: $(RELEASE)/$(BLOCK).def
	$(call stream_gds,$<,$@)

$(RELEASE)/$(BLOCK).png: $(RELEASE)/$(BLOCK).def
	DEF=$< IMAGE=$@ IMAGE_WIDTH=480 openroad -gui -exit flow/lib/image.tcl > $(@D)/image.log 2>&1

# ----------------------------------------------------------------------------
# Checks of the release
# ----------------------------------------------------------------------------

# The release netlist against the changed RTL. The proof pairs registers
# by name, and a spare flop keeps its own name in a metal-only change, so a
# copy of the netlist gives each spare that carries a register of the RTL
# that register's name. A wrong pairing fails the proof.
REGISTER_MAP := eco/uncorrected_alarm.map

$(RELEASE)/$(BLOCK)_named.v: $(RELEASE)/$(BLOCK).def $(REGISTER_MAP)
	python3 -c 'import re, sys; \
	    names = dict(line.split() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")); \
	    found = set(); \
	    rename = lambda match: (found.add(match.group(2)), match.group(1) + "\\" + names[match.group(2)] + " (")[1]; \
	    pattern = re.compile(r"^( *\w+ )(" + "|".join(map(re.escape, names)) + r") \(", re.M); \
	    text = pattern.sub(rename, open(sys.argv[2]).read()); \
	    missing = set(names) - found; \
	    sys.exit("no instance " + ", ".join(sorted(missing)) + " in " + sys.argv[2]) if missing else open(sys.argv[3], "w").write(text)' \
	    $(REGISTER_MAP) $(RELEASE)/$(BLOCK).v $@

equiv-release: $(RELEASE)/$(BLOCK)_named.v $(RELEASE_SRC)/synth/$(BLOCK).v
	$(call prove_equal,$(realpath $(BUILD))/equiv_release,$(realpath $(RELEASE))/$(BLOCK)_named.v,$(RELEASE_RTL),$(RELEASE_SRC)/synth/stages)

# Base layers of the release against the base, and the nets that changed
METAL_ONLY       ?= $(RELEASE)/metal_only
METAL_ONLY_CHECK := $(PYTHON_EXE) scripts/check_metal_only.py
metal-only: $(RELEASE)/$(BLOCK).gds $(BUILD)/final/$(BLOCK).gds
	$(METAL_ONLY_CHECK) $(BUILD)/final/$(BLOCK).def $(RELEASE)/$(BLOCK).def \
	    $(BUILD)/final/$(BLOCK).gds $(RELEASE)/$(BLOCK).gds $(METAL_ONLY)

# The list of spare groups that integration keeps, from the release
# layout, with the cells that the patch uses marked
spare-list: $(RELEASE)/$(BLOCK).def
	$(MAKE) --no-print-directory spares SPARE_LAYOUT=$< SPARE_USED=$(PATCH_FILE) \
	    SPARE_LIST=doc/spare_groups.rst SPARE_RUN="$(SPARE_RUN)"

# Three copies of the base that change more than metal: a cell moved by one
# site and a cell given another drive strength in the DEF, and a cell
# instance moved by one site in the GDS. The check must fail on each, on
# that part alone.
METAL_ONLY_BAD ?= $(BUILD)/metal_only_bad
METAL_BASE_DEF := $(BUILD)/final/$(BLOCK).def
METAL_BASE_GDS := $(BUILD)/final/$(BLOCK).gds

# $(call metal_only_case,NAME,RELEASE DEF,RELEASE GDS,EXPECTED FAIL LINE)
define metal_only_case
$(METAL_ONLY_CHECK) $(METAL_BASE_DEF) $(2) $(METAL_BASE_GDS) $(3) $(METAL_ONLY_BAD)/$(1) > $(METAL_ONLY_BAD)/$(1).log 2>&1; \
if [ $$? -eq 1 ] && grep -q "$(4)" $(METAL_ONLY_BAD)/$(1).log && [ $$(grep -c "^FAIL" $(METAL_ONLY_BAD)/$(1).log) -eq 2 ]; then \
    echo "PASS metal-only-bad: $(1): $$(grep -m1 "$(4)" $(METAL_ONLY_BAD)/$(1).log)"; \
else \
    echo "FAIL metal-only-bad: $(1): the check did not fail on that change alone, see $(METAL_ONLY_BAD)/$(1).log"; \
    status=1; \
fi
endef

metal-only-bad: $(METAL_BASE_DEF) $(METAL_BASE_GDS)
	@rm -rf $(METAL_ONLY_BAD)
	@mkdir -p $(METAL_ONLY_BAD)
	@$(PYTHON_EXE) scripts/perturb_layout.py move-def $(METAL_BASE_DEF) $(METAL_ONLY_BAD)/moved_cell.def
	@$(PYTHON_EXE) scripts/perturb_layout.py master-def $(METAL_BASE_DEF) $(METAL_ONLY_BAD)/changed_master.def
	@$(PYTHON_EXE) scripts/perturb_layout.py move-gds $(METAL_BASE_GDS) $(METAL_ONLY_BAD)/moved_instance.gds
	@status=0; \
	$(call metal_only_case,moved_cell,$(METAL_ONLY_BAD)/moved_cell.def,$(METAL_BASE_GDS),^FAIL components: 1 of .*: location); \
	$(call metal_only_case,changed_master,$(METAL_ONLY_BAD)/changed_master.def,$(METAL_BASE_GDS),^FAIL components: 1 of .*: master); \
	$(call metal_only_case,moved_instance,$(METAL_BASE_DEF),$(METAL_ONLY_BAD)/moved_instance.gds,^FAIL gds: .* differ: ); \
	rm -f $(METAL_ONLY_BAD)/*.def $(METAL_ONLY_BAD)/*.gds; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of the release from a clean checkout
# ----------------------------------------------------------------------------

# The base from scratch, the patch, the release's whole sign-off run, then
# the project's own checks on the release and its hand-off views.
# SIGNOFF_FLAGS may add --record or --release to the run.
RELEASE_OUT   ?= build/signoff_release
RELEASE_VIEWS ?= $(BUILD)/views_release

signoff-release:
	rm -rf $(BUILD) $(RELEASE_SRC) build/checks_release build/checks_release_rtl build/clock_figures_release
	$(MAKE) release release-synth
	signoff run $(RELEASE_CONFIG) --out $(RELEASE_OUT) $(SIGNOFF_FLAGS); \
	status=$$?; \
	$(MAKE) metal-only || status=1; \
	$(MAKE) metal-only-bad || status=1; \
	$(MAKE) equiv-release || status=1; \
	$(MAKE) checks FINAL_LAYOUT=$(RELEASE)/$(BLOCK).def CHECKS=build/checks_release || status=1; \
	$(MAKE) four-state DESIGN_RTL="$(RELEASE_RTL)" CHECKS=build/checks_release_rtl || status=1; \
	$(MAKE) spares SPARE_LAYOUT=$(RELEASE)/$(BLOCK).def SPARE_USED=$(PATCH_FILE) || status=1; \
	$(MAKE) correlation SIGNOFF_TIMING=$(RELEASE_OUT) || status=1; \
	$(MAKE) check-margins SIGNOFF_TIMING=$(RELEASE_OUT) || status=1; \
	$(MAKE) clock-figures SIGNOFF_DIR=$(RELEASE_OUT) CLOCK_LAYOUT=$(RELEASE)/$(BLOCK).odb \
	    CLOCK_FIGURES=build/clock_figures_release || status=1; \
	$(MAKE) views FINAL_DIR=$(RELEASE) VIEWS=$(RELEASE_VIEWS) || status=1; \
	$(MAKE) compare-views VIEWS=$(RELEASE_VIEWS) SIGNOFF_TIMING=$(RELEASE_OUT) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration of the release
# ----------------------------------------------------------------------------

# The changed RTL's bench, then the patch on the base that ci-flow built,
# the metal-only check and the proof of the release netlist
ci-release:
	@status=0; \
	$(MAKE) --no-print-directory release-source || status=1; \
	signoff run $(RELEASE_CONFIG) --only lock,design,bench --out build/signoff_ci_release || status=1; \
	$(MAKE) --no-print-directory release release-synth || status=1; \
	$(MAKE) --no-print-directory metal-only || status=1; \
	$(MAKE) --no-print-directory equiv-release || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Study: a spare buffer at the pin of upd_data[49]
# ----------------------------------------------------------------------------

# Release 1.2 with eco/upd_data_49_port.eco applied after its own patch, in
# one patch stage on the base. The sign-off command times it with its
# timing checks alone, and its views are compared with that timing. The
# study is not part of release 1.2 and is not signed off.
PORT_STUDY        ?= $(BUILD)/port_study
PORT_STUDY_PATCH  := eco/upd_data_49_port.eco
PORT_STUDY_CONFIG := signoff/$(BLOCK)_1v2_port_study.toml
PORT_STUDY_OUT    ?= build/signoff_port_study

port-study: $(BUILD)/final/$(BLOCK).odb $(RELEASE_SRC)/synth/$(BLOCK).v
	rm -rf $(PORT_STUDY) $(PORT_STUDY_OUT)
	mkdir -p $(PORT_STUDY)
	cat $(PATCH_FILE) $(PORT_STUDY_PATCH) > $(PORT_STUDY)/patch.eco
	STAGE_DIR=$(PORT_STUDY) BASE=$(BUILD)/final/$(BLOCK).odb PATCH=$(PORT_STUDY)/patch.eco \
	    $(call lay_out,patch) > $(PORT_STUDY)/log 2>&1 || { tail -20 $(PORT_STUDY)/log; exit 1; }
	@cat $(PORT_STUDY)/reports/figures.txt
	$(call stream_gds,$(PORT_STUDY)/$(BLOCK).def,$(PORT_STUDY)/$(BLOCK).gds)
	signoff run $(PORT_STUDY_CONFIG) --only timing -j 4 --out $(PORT_STUDY_OUT)
	$(MAKE) views FINAL_DIR=$(PORT_STUDY) VIEWS=$(PORT_STUDY)/views
	$(MAKE) compare-views VIEWS=$(PORT_STUDY)/views SIGNOFF_TIMING=$(PORT_STUDY_OUT)
