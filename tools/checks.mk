# ----------------------------------------------------------------------------
# checks.mk : simulator commands behind the project's own checks
# ----------------------------------------------------------------------------

SIMULATOR      := poppy sim
SIM_THREADS    ?= 4

# $(call simulate,TOP,ARGUMENTS): four states, exit status 1 on $error
simulate        = $(SIMULATOR) --threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps --top $(1) $(2)

# Gate level, zero delay: the kit models' specify blocks are left out.
gate_simulate   = $(call simulate,$(1),-nospecify $(2))

# Argument forms
sim_file_list   = -f $(1)
sim_library     = $(foreach file,$(1),-v $(file))
sim_include     = +incdir+$(1)
