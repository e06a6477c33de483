SYNTH ?= gatesyn
PNR ?= laypnr
VIEWER ?= openroad
THREADS ?= 4

# Synthesis runs the script in tools/ with its settings in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Each layout stage is one batch session of a flow script; the later stages
# reach the tool's own commands through the hooks
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit

# Checks and pictures read DEF in the open tools
VIEW_RUN = $(VIEWER) -threads $(THREADS) -no_init -no_splash -exit

TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

# The GDS merge runs in KLayout's batch mode
KLAYOUT ?= klayout
GDS_RUN = $(KLAYOUT) -zz -r
