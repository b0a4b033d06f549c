source flow/libraries.tcl
read_def $::env(FLOW_IN)

save_image -width 700 \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    -display_option {Layers/Metal1 false} \
    -display_option {Misc/Instances/Names true} \
    $::env(FLOW_OUT)/$::env(FLOW_LEVEL)_$::env(FLOW_STAGE).png
