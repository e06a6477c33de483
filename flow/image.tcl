source $::env(FLOW_DIR)/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PLACED_DEF)

# Cells and macros over the outline; the supply grid would hide them
save_image -resolution 0.4 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(IMAGE)
