source scripts/handoff_timing.tcl
set mode [setting HANDOFF_MODE]
set sdc [setting HANDOFF_SDC]
set figures_file [setting HANDOFF_FIGURES]
set step [setting HANDOFF_STEP]

# the committed constraints, with the port budgets resolved against the clock tree as built
if {$step eq "write"} {
    set source constraints/$level.sdc
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    if {[catch { with_output_to_variable messages { read_sdc $source } } error]} { fail "$source stops at an error: $error" }
    puts $messages
    set_propagated_clock [all_clocks]
    set figures [slack_figures]
    dict set figures warnings [warnings_of $messages]

    set written $sdc.timer
    write_sdc -digits 6 $written
    set in [open $written]
    set text [read $in]
    close $in
    file delete $written
    set out [open $sdc w]
    puts $out "# written by scripts/handoff_sdc.tcl from $source in $mode mode at the $corner corner,"
    puts $out "# with every port budget as the timer resolved it on the routed netlist and its parasitics"
    puts -nonewline $out $text
    close $out

    set out [open $figures_file w]
    puts $out $figures
    close $out
    say [format "note  %s %s %s: %s written, setup %s ns, hold %s ns" $level $mode $corner [file tail $sdc] \
        [dict get $figures setup] [dict get $figures hold]]
    exit 0
}

# the written constraints alone, in a session of their own
if {$step ne "check"} { fail "no step $step" }
set name "$level $mode $corner"
set in [open [input HANDOFF_SDC]]
set text [read $in]
close $in
set commands [regexp -all -inline -line {^\s*(?:source|read_\w+|open|exec|load|package|file)\M.*$} $text]
if {[llength $commands]} { fail "$name: the constraints read other files: [lindex $commands 0]" }

if {[catch { with_output_to_variable messages { read_sdc $sdc } } error]} { fail "$name: the constraints stop at an error: $error" }
puts $messages
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no match|ERROR).*$} $messages]
if {[llength $unmatched]} { fail "$name: [llength $unmatched] objects do not match, the first: [lindex $unmatched 0]" }

set in [open [input HANDOFF_FIGURES]]
set original [read $in]
close $in
set figures [slack_figures]
set new [lmap warning [warnings_of $messages] {
    if {$warning in [dict get $original warnings]} continue
    set warning
}]
if {[llength $new]} { fail "$name: [llength $new] warnings that the committed constraints do not give, the first: [lindex $new 0]" }

set failed 0
foreach key {setup hold setup_total hold_total} {
    if {[dict get $figures $key] ne [dict get $original $key]} {
        say "fail  $name: $key slack [dict get $figures $key] ns read back, [dict get $original $key] ns from the committed constraints"
        incr failed
    }
}
if {$failed} { exit 1 }
say [format "pass  %s: %s reads back alone with setup %s ns and hold %s ns, as the committed constraints give, and %d known warnings" \
    $name [file tail $sdc] [dict get $figures setup] [dict get $figures hold] [llength [warnings_of $messages]]]
