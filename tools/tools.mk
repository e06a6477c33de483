SYNTH ?= gatesyn
PNR ?= laypnr
VIEWER ?= openroad
THREADS ?= 8

# Synthesis runs the script in tools/ with its settings in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Each layout stage is one batch session of a flow script; the later stages
# reach the tool's own commands through the hooks
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit

# Elaboration alone, for the checks of the top's parameters: $(1) holds the
# settings (NAME=VALUE), $(2) the simulation models
SIM ?= poppy
SYNTH_ELAB = $(SYNTH) -e 'source flow/settings.tcl' 'read_liberty {*}$$cell_libs' 'read_liberty {*}$$macro_libs' \
    'read_rtl -top $(DESIGN) $(addprefix -parameter ,$(1)) $(RTL_FILES)' link_design
SIM_ELAB = $(SIM) elab --top $(DESIGN) $(addprefix -G ,$(1)) $(addprefix -v ,$(2)) $(RTL_FILES)

# Checks and pictures read DEF in the open tools
VIEW_RUN = $(VIEWER) -threads $(THREADS) -no_init -no_splash -exit

TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

# The GDS merge runs in KLayout's batch mode
KLAYOUT ?= klayout
GDS_RUN = $(KLAYOUT) -zz -r
