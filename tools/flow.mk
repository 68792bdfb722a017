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
