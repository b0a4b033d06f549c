source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $tracker_lef
read_def $stage_in

set power [expr {$::env(IMAGE_POWER) eq "1"}]
save_image -width 1600 \
    -display_option [list Nets/Power $power] \
    -display_option [list Nets/Ground $power] \
    -display_option {Misc/Instances/Names true} \
    $::env(IMAGE_PNG)
