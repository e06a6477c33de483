SIM ?= poppy

# Commands that CI looks for before its first step
TOOL_COMMANDS = $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(VIEWER) $(KLAYOUT)
