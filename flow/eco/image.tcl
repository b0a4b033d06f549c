source flow/receiver/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$tracker_lef ne ""} { read_lef $tracker_lef }
read_def $stage_in

save_image -width 1600 \
    -display_option {Misc/Instances/Names true} \
    $::env(IMAGE_PNG)
