# report lines go to the log and to the hand-off's check report
proc say {line} {
    puts $line
    if {[info exists ::env(HANDOFF_REPORT)]} {
        set report [open $::env(HANDOFF_REPORT) a]
        puts $report $line
        close $report
    }
}

proc fail {message} {
    say "fail  $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    if {![file isfile $::env($name)]} { fail "$name names $::env($name), which does not exist" }
    return $::env($name)
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}
