# ----------------------------------------------------------------------------
# flow.mk : tool commands behind the make targets
# ----------------------------------------------------------------------------

SYNTHESIS     := gatesyn
LAYOUT        := laypnr -exit
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1 | head -1)

# The synthesis script reads the settings of flow/$(BLOCK)/setup.tcl
SYNTH_SCRIPT  := tools/synth.tcl
synthesize     = $(SYNTHESIS) $(SYNTH_SCRIPT) $(1) $(2)
synth_summary  = grep -h -E "FLOW-040|FLOW-046" $(1)/log

# Layout steps run flow/lib/STAGE.tcl
lay_out        = $(LAYOUT) flow/lib/$(1).tcl

export HOOKS  := tools/hooks

# ----------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the build's real folder with its inputs one below.
# Scan outputs are left out of both sides, since the RTL ties them low.
EQUIV_LIBS = $(shell tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/$(BLOCK)/setup.tcl; puts [concat [kit_libs SS $$layout_vts] $$macro_libs]')
EQUIV_BOXES = $(MACRO_NAMES)

# prove_equal(FOLDER, NETLIST, RTL_FILES, STAGES)
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	    --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	sed -e '/^module $(BLOCK)\b/,/;/{s/^\( *\)scan_out,$$//;s/,\( *\)scan_out)/)/;s/scan_out, *//}' \
	    -e 's/^\( *\)output \(\[[0-9:]*\] *\)\?scan_out;/\1wire \2scan_out;/' $(2) > $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(BLOCK)'"; \
	  echo "verilog_design2_top: '$(BLOCK)'"; \
	  echo "liberty_files: [$$(echo $(EQUIV_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; } > $(1)/in/job.yaml
	cd $(1) && eqcheck --config in/job.yaml > log 2>&1; status=$$?; tail -5 log; exit $$status
endef
