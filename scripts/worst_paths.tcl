source scripts/checks.tcl
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]

# extracted parasitics, or an estimate from the placement where none are named
proc read_parasitics {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        read_spef [input $name]
    } else {
        source $::platform/setRC.tcl
        estimate_parasitics -placement
        say "note  no parasitics named, so they are estimated from the placement"
    }
}

# the sign-off's layout of the level, with its parasitics and the tracker's view at the top
switch $level {
    tracker {
        read_libraries $corner
        read_layout [input CHECK_TRACKER_DEF]
        read_parasitics CHECK_TRACKER_SPEF_$corner
        read_constraints [input CHECK_TRACKER_SDC] func
    }
    receiver {
        read_libraries $corner [input CHECK_TRACKER_LIB_$corner]
        read_layout [input CHECK_RECEIVER_DEF] [input CHECK_TRACKER_LEF]
        read_parasitics CHECK_RECEIVER_SPEF_$corner
        read_constraints [input CHECK_RECEIVER_SDC] func
    }
    default { cannot_run "no level $level" }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the unit of a cell is the first level of its name; repair and tree cells take their driver's
proc unit_of {pin} {
    if {[get_property $pin is_port]} { return "port" }
    set instance [get_property $pin instance]
    set name [get_full_name $instance]
    if {[regexp {^([A-Za-z][A-Za-z0-9_]*)(\\?\[\d+\\?\])?[./]} $name -> unit]} { return $unit }
    if {[regexp {^u_[A-Za-z0-9_]+$} $name]} { return $name }
    return ""
}

proc location {pin} {
    set instance [get_property $pin instance]
    if {[get_property $pin is_port]} {
        set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
        if {$term eq "NULL"} { return {} }
        lassign [$term getFirstPinLocation] ok x y
        return [list $x $y]
    }
    set inst [[ord::get_db_block] findInst [get_full_name $instance]]
    if {$inst eq "NULL"} { return {} }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc master_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    set instance [get_property $pin instance]
    get_property $instance ref_name
}

# the launch and capture clock arrivals, the wire delay and the cell count, from the full report
# of one path; a path from a port has no launch arrival
proc path_figures {end side} {
    set from [get_full_name [get_property $end startpoint]]
    with_output_to_variable text {
        report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
            -format full_clock_expanded -fields {input_pin} -digits 4
    }
    set launch ""
    set capture ""
    set wire 0.0
    set cells 0
    set section launch
    set data 0
    set previous {}
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} { set section capture; continue }
        if {![regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} continue
        if {$section eq "launch"} {
            if {!$data && $pin eq $from} {
                lassign $previous previous_time previous_pin
                if {$previous_pin ne "" && [regexp {/(CLK|A_CLK)$} $previous_pin]} { set launch $previous_time }
                set data 1
            } elseif {$data} {
                # lines alternate between a net's load pin and the next cell's output
                if {$data % 2} {
                    set wire [expr {$wire + $delay}]
                } else {
                    incr cells
                }
                incr data
            }
            set previous [list $time $pin]
        } else {
            set capture $time
        }
    }
    list $launch $capture $wire $cells
}

say "worst paths: $level, $corner corner, func mode"
set sides [expr {[info exists ::env(CHECK_SIDES)] ? $::env(CHECK_SIDES) : {max min}}]
foreach side $sides {
    set label [dict get {max setup min hold} $side]
    # the worst over every path group, one path an endpoint
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { cannot_run "no $label path was found" }
    set ends [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
    say [format "%-5s %8s  %-7s %-7s %6s %5s %7s  %-22s %s" $label slack launch capture wire cells span class "start -> end  (units)"]
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set slack [get_property $end slack]
        lassign [path_figures $end $side] launch capture wire cells
        set points [get_property $end points]
        set units {}
        set tracker_pins 0
        foreach point $points {
            set pin [get_property $point pin]
            set unit [unit_of $pin]
            if {$unit ne "" && $unit ni $units} { lappend units $unit }
            if {[master_of $pin] eq "tracker"} { incr tracker_pins }
        }
        set span ""
        set a [location $start_pin]
        set b [location $end_pin]
        if {[llength $a] && [llength $b]} {
            set span [format %.0f [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]]
        }

        # what limits the path
        set start_master [master_of $start_pin]
        set end_master [master_of $end_pin]
        set from_port [get_property $start_pin is_port]
        set to_port [get_property $end_pin is_port]
        if {$label eq "setup"} {
            if {$from_port || $to_port} {
                set class "port budget"
            } elseif {$start_master eq $::sram_master} {
                set class "SRAM clock-to-output"
            } elseif {$end_master eq $::sram_master} {
                set class "SRAM input setup"
            } elseif {$launch ne "" && $capture ne "" && $launch - ($capture - 8.138) > 0.3} {
                set class "clock arrival"
            } elseif {$span ne "" && $span > 800} {
                set class "wire across the column"
            } elseif {$tracker_pins} {
                set class "partition edge"
            } else {
                set class "logic depth"
            }
        } else {
            if {$from_port || $to_port} {
                set class "port budget"
            } elseif {$end_master eq $::sram_master} {
                set class "SRAM input hold"
            } elseif {$tracker_pins} {
                set class "partition edge"
            } elseif {$launch ne "" && $capture ne "" && $capture - $launch > 0.2} {
                set class "clock arrival"
            } else {
                set class "short path"
            }
        }
        say [format "%-5s %8.3f  %-7s %-7s %6.3f %5d %7s  %-22s %s -> %s  (%s)" $label $slack $launch $capture \
            $wire $cells $span $class [get_full_name $start_pin] [get_full_name $end_pin] [join $units ", "]]
    }
    set worst [get_property [lindex $ends 0] slack]
    result $label [expr {$worst >= 0}] [format "worst slack %.3f ns" $worst]
}
finish
