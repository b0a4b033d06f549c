set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(FLOW_IN)

save_image -width 900 \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    -display_option {Layers/Metal1 false} \
    -display_option {Misc/Instances/Names true} \
    $::env(FLOW_OUT)/$::env(FLOW_LEVEL)_place.png
