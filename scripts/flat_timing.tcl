source scripts/checks.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

read_flat $corner
read_constraints [input CHECK_RECEIVER_SDC] $mode
with_output_to_variable annotation { report_parasitic_annotation }
if {[regexp {(\d+) unannotated drivers} $annotation -> unannotated]} {
    say "note  $unannotated drivers have no parasitics"
} else {
    say "note  the count of drivers without parasitics was not read"
}
say "flat timing: $mode mode, $corner corner"

# whole design
foreach {side label} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} { cannot_run "no $label slack was found" }
    result "$label" [expr {$worst >= 0}] [format "worst slack %.3f ns, total negative slack %.3f ns" $worst $total]
}

# chain hops, each through the pins on its channel
set hops [list \
    "top to u_tracker_0" [get_pins u_tracker_0/res_in_*] \
    "u_tracker_0 to u_tracker_1" [get_pins u_tracker_1/res_in_*] \
    "u_tracker_1 to u_tracker_2" [get_pins u_tracker_2/res_in_*] \
    "u_tracker_2 to u_tracker_3" [get_pins u_tracker_3/res_in_*] \
    "u_tracker_3 to top" [get_pins u_tracker_3/res_out_*]]
foreach {hop pins} $hops {
    if {![llength $pins]} { cannot_run "no pins for the hop $hop" }
    foreach {side label} {max setup min hold} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            # in shift mode the scan multiplexers block the functional chain
            if {$mode eq "shift"} {
                say "note  $label $hop: no timed path in shift mode"
                continue
            }
            result "$label $hop" 0 "no timed path"
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        result "$label $hop" [expr {$slack >= 0}] [format "%.3f ns, %s to %s" $slack $from $to]
    }
}
finish
