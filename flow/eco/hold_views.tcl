proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# the receiver ECO's view of release 1.0 before its repair
set modes {func shift}
set corners [setting HOLD_CORNERS {slow fast}]
set ::clock_tree_built 1
source flow/receiver/setup.tcl
source flow/receiver/parasitics.tcl
source flow/receiver/reports.tcl
set block [ord::get_db_block]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

set signoff_run [setting HOLD_SIGNOFF build/signoff/receiver]
set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set hold_limit [setting HOLD_LIMIT 0.020]
set lowest_count [setting HOLD_LOWEST 10]
set out [open $stage_out/hold.tsv w]
proc emit {args} { puts $::out [join $args \t] }

# the sign-off's constraints as it wrote them back at its fast corner, in modes of their own; the
# port delays then keep the reference pins that the sign-off chose on its extracted clock tree
set labels [dict create]
foreach scene [scene_names] { dict set labels $scene $scene }
set constraint_folder [setting HOLD_CONSTRAINTS ""]
if {$constraint_folder ne ""} {
    if {"fast" ni $corners} { error "the sign-off's constraints are read at the fast corner only" }
    set labels [dict create]
    foreach mode $modes {
        read_constraints $constraint_folder/$mode/[dict get $signoff_corners fast]/effective.sdc signoff_$mode
        define_scene signoff_${mode}_fast -mode signoff_$mode -liberty [dict get $corner_files fast]
        set_mode signoff_$mode
        set_propagated_clock [all_clocks]
        dict set labels signoff_${mode}_fast ${mode}_fast
    }
}

# parasitics
set spef_folder [setting HOLD_SPEF_FOLDER ""]
set extract_options [setting HOLD_EXTRACT_OPTIONS ""]
if {$spef_folder ne ""} {
    foreach scene [scene_names] {
        read_spef -corner $scene $spef_folder/[dict get $signoff_corners [scene_corner $scene]].spef
    }
} else {
    if {$extract_options ne ""} {
        rename extract_parasitics stage_extract_parasitics
        proc extract_parasitics {args} { stage_extract_parasitics {*}$args {*}$::extract_options }
    }
    extract_scenes $stage_out/extracted.spef
}

# the release number and the spare groups as the stage adds them, up to its repair
set original [dict create]
foreach inst [$block getInsts] { dict set original [$inst getName] 1 }
if {[setting HOLD_CHANGE 0]} {
    source flow/eco/spares.tcl
    source flow/eco/release.tcl
    remove_fillers
    global_route -start_incremental
    add_release_number $block
    set spare_pitch 200.0
    add_spare_groups $block $spare_pitch
    set kept [lmap inst [$block getInsts] {
        if {![dict exists $original [$inst getName]] || [$inst isDoNotTouch]} continue
        set inst
    }]
    foreach inst $kept { $inst setDoNotTouch 1 }
    repair_design -slew_margin $slew_margin
    foreach inst $kept { $inst setDoNotTouch 0 }
}

with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unread parasitic annotation report"
}
emit annotation $unannotated $partial

# the sign-off's analysis settings
if {[setting HOLD_ANALYSIS stage] eq "signoff"} {
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_crpr_enabled 1
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}
emit analysis [sta::operating_condition_analysis_type] [sta::crpr_enabled] $::sta_crpr_mode \
    $::sta_recovery_removal_checks_enabled $::sta_gated_clock_checks_enabled

puts "view: corners $corners, parasitics [expr {$spef_folder eq "" ? "extracted $extract_options" : $spef_folder}],\
    partition views $tracker_views, constraints [expr {$constraint_folder eq "" ? $sdc_file : $constraint_folder}]"
report_corners

proc mean_arrival {scene pin clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return - }
    format %.4f [expr {($early + $late) / 2}]
}

# reference pins of the port delays
set references [dict create]
foreach scene [dict keys $labels] {
    set mode [lindex [split $scene _] end-1]
    if {[string match signoff_* $scene]} { set mode signoff_$mode }
    write_sdc -mode $mode $stage_out/$mode.sdc
    set in [open $stage_out/$mode.sdc]
    set text [read $in]
    close $in
    foreach {-> clock pin} [regexp -all -inline {get_clocks \{?([^\s\}\]]+)\}?\][^\n]*-reference_pin \[get_pins (\{[^\}]+\}|\S+)\]} $text] {
        dict set references $scene $clock [string map {\\ {}} [string trim $pin \{\}]]
    }
    dict for {clock pin} [dict get $references $scene] {
        emit reference [dict get $labels $scene] $clock $pin [mean_arrival $scene [get_pins $pin] $clock]
    }
}

# worst hold, ends below zero and below the limit
proc hold_ends {scene limit} {
    set found [dict create]
    foreach end [find_timing_paths -scene $scene -path_delay min -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $limit] {
        set name [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} { dict set found $name $slack }
    }
    return $found
}
dict for {scene label} $labels {
    set worst [lindex [lsort -real [lmap end [find_timing_paths -scene $scene -path_delay min -group_path_count 1] {
        get_property $end slack }]] 0]
    emit worst $label [format %.4f $worst] [dict size [hold_ends $scene 0.0]] [dict size [hold_ends $scene $hold_limit]]
}

# endpoints: those of the stage's view, which are the ones below the limit in any scene and the
# lowest of each fast scene and of the sign-off at its fast corner
proc signoff_hold {mode corner} {
    set file $::signoff_run/timing/$mode/[dict get $::signoff_corners $corner]/sta.tsv
    set in [open $file]
    set found [dict create]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
        lassign [lrange $fields 4 5] slack name
        if {![dict exists $found $name] || $slack < [dict get $found $name]} { dict set found $name $slack }
    }
    close $in
    if {![dict size $found]} { error "$file: no hold slack" }
    return $found
}
proc lowest {found count} {
    lmap pair [lrange [lsort -real -index 1 [lmap {name slack} $found { list $name $slack }]] 0 $count-1] {
        lindex $pair 0
    }
}
set endpoint_file [setting HOLD_ENDPOINTS ""]
if {$endpoint_file ne ""} {
    set in [open $endpoint_file]
    set endpoints [split [string trim [read $in]] \n]
    close $in
} else {
    set endpoints {}
    foreach scene [dict keys $labels] {
        lappend endpoints {*}[dict keys [hold_ends $scene $hold_limit]]
        if {[scene_corner $scene] eq "fast"} {
            lappend endpoints {*}[lowest [hold_ends $scene 1.0] $lowest_count]
        }
    }
    foreach mode $modes {
        lappend endpoints {*}[lowest [signoff_hold $mode fast] $lowest_count]
    }
    set endpoints [lsort -unique $endpoints]
    set list [open $stage_out/endpoints.txt w]
    puts $list [join $endpoints \n]
    close $list
}

# slack and mean clock arrival at the capture and launch clock pins; a port launches at its
# clock's reference pin
dict for {scene label} $labels {
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "no pin $name" }
        set worst ""
        foreach end [find_timing_paths -scene $scene -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
        }
        if {$worst eq ""} {
            emit slack $label $name - - - - - - -
            continue
        }
        set capture [get_property $worst endpoint_clock_pin]
        set clock [get_full_name [get_property $worst endpoint_clock]]
        set start [get_property $worst startpoint]
        set start_clock [get_full_name [get_property $worst startpoint_clock]]
        if {[$start is_top_level_port]} {
            set kind reference
            set launch [get_pins [dict get $references $scene $start_clock]]
        } else {
            set kind register
            set launch [get_pins -of_objects [$start instance] -filter "is_register_clock"]
        }
        emit slack $label $name [format %.4f [get_property $worst slack]] \
            [get_full_name $capture] [mean_arrival $scene $capture $clock] \
            $kind $start_clock [get_full_name $launch] [mean_arrival $scene $launch $start_clock]
    }
}

# every endpoint under the spread limit at the fast corner
set spread_limit [setting HOLD_SPREAD 0.3]
dict for {scene label} $labels {
    if {[scene_corner $scene] ne "fast"} continue
    dict for {name slack} [hold_ends $scene $spread_limit] { emit spread $label $name [format %.4f $slack] }
}

# the stage's repair at each margin, with the cells of 1.0 held
foreach margin [setting HOLD_REPAIR_MARGINS ""] {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set kept [lmap inst [$block getInsts] {
        if {![dict exists $original [$inst getName]] || [$inst isDoNotTouch]} continue
        set inst
    }]
    foreach inst $kept { $inst setDoNotTouch 1 }
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $margin -verbose
    foreach inst $kept { $inst setDoNotTouch 0 }
    set added [lmap inst [$block getInsts] { if {[dict exists $before [$inst getName]]} continue; set inst }]
    set padded {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal] || ![dict exists $original [[$load getInst] getName]]} continue
                lappend padded [[$load getInst] getName]/[[$load getMTerm] getName]
            }
        }
    }
    emit repair $margin [llength $added] [llength $padded] {*}[lsort $padded]
    puts "repair at hold margin $margin: [llength $added] cells added, before [llength $padded] pins of 1.0"
}
close $out
