# The place-and-route tool writes the hand-off views from its own database.
# OpenROAD cannot read that database: there, set HANDOFF_RUN = $(VIEW_RUN)
# and HANDOFF_LAYOUT to the final DEF.
HANDOFF_RUN = $(PNR_RUN)
HANDOFF_LAYOUT ?= $(CURDIR)/$(BUILD)/6_final.odb

# The README picture is drawn in KLayout's batch mode
LAYOUT_IMAGE_RUN = $(KLAYOUT) -zz -r
