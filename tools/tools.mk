# ======================================================================
# tools.mk    tool commands used by each step
# ======================================================================
# Included by the Makefile. Every command is pinned to the CPUS set.

CPUS          ?= 0-7
PIN_CPUS      := taskset -c $(CPUS)

# Synthesis: the script reads its inputs from the environment
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_CMD      = $(PIN_CPUS) gatesyn $(SYNTH_SCRIPT)

# Floorplan, power grid, scan, placement and checks on a layout
PNR_CMD        = $(PIN_CPUS) laypnr -exit

# Hooks: tool options beyond OpenROAD's, sourced by the stage scripts
export FLOW_HOOKS := $(abspath tools/hooks)
FLOW_HOOK_FILES   := $(sort $(wildcard tools/hooks/*.tcl))
