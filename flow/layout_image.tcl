source $::env(FLOW_DIR)/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ROUTED_DEF)

# Macros and the clock wiring; signal routing at this scale is only noise
save_image -resolution 0.5 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false} $::env(IMAGE)
