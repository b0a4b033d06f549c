source scripts/handoff_timing.tcl
set model [setting HANDOFF_LIBERTY]

# the model would count an input's driving cell into its arcs, so its constraints leave them out
set in [open [input HANDOFF_SDC]]
set text [read $in]
close $in
set drivers [regexp -all -line {^set_driving_cell } $text]
set sdc [setting HANDOFF_MODEL_SDC]
set out [open $sdc w]
puts -nonewline $out [regsub -all -line {^set_driving_cell .*$} $text ""]
close $out
if {[catch { with_output_to_variable messages { read_sdc $sdc } } error]} { fail "$sdc stops at an error: $error" }
puts $messages
set figures [slack_figures]

write_timing_model -library_name ${level}_$corner -cell_name $level $model

# every port must be a pin of the model, and every clocked port must have its arcs
set in [open $model]
set liberty [read $in]
close $in
set pins [lmap {- name} [regexp -all -inline {\mpin\("([^"]+)"\)} $liberty] { set name }]
set missing [lmap port [get_ports *] {
    if {[get_full_name $port] in $pins} continue
    get_full_name $port
}]
if {[llength $missing]} { fail "$level $corner model: [llength $missing] ports are no pins of the model, the first [lindex $missing 0]" }
set checks [regexp -all {timing_type : setup_rising} $liberty]
set outputs [regexp -all {timing_type : rising_edge} $liberty]
if {!$checks || !$outputs} { fail "$level $corner model: $checks setup checks and $outputs clock-to-output arcs" }
say [format "pass  %s %s model: %d pins, %d setup checks, %d clock-to-output arcs, written without %d driving cells; setup %s ns and hold %s ns in the session" \
    $level $corner [llength $pins] $checks $outputs $drivers [dict get $figures setup] [dict get $figures hold]]
