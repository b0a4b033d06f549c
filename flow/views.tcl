set corners $::env(FLOW_CORNER)
set ::clock_tree_built 1

# the model would count the input driver into every arc, so the view's constraints leave it out
set in [open constraints/tracker.sdc]
set text [read $in]
close $in
set sdc $::env(FLOW_OUT)/views_$corners.sdc
set out [open $sdc w]
puts -nonewline $out [regsub -all -line {^set_driving_cell .*$} $text ""]
close $out

source flow/setup.tcl
source flow/parasitics.tcl
extract_corners $stage_out/views_$corners.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$corners -cell_name $design $stage_out/${design}_$corners.lib
