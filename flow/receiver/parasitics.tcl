# the sign-off reads the rules' capacitance 12% higher at the slow corner and 12% lower at the fast one
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc scene_names {} {
    return [lmap scene [sta::scenes] { $scene name }]
}

proc scene_corner {scene} {
    return [lindex [split $scene _] end]
}

proc scale_estimates {} {
    set in [open $::platform/setRC.tcl]
    set lines [split [read $in] \n]
    close $in
    foreach scene [scene_names] {
        set scale [dict get $::capacitance_scale [scene_corner $scene]]
        foreach line $lines {
            if {![regexp {^(set_layer_rc|set_wire_rc) (.*)$} $line -> command options]} continue
            set at [lsearch -exact $options -capacitance]
            if {$at >= 0} { lset options $at+1 [expr {[lindex $options $at+1] * $scale}] }
            $command {*}$options -corner $scene
        }
    }
}

# one extraction, scaled for each corner as the sign-off scales it
proc extract_scenes {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $spef
    set in [open $spef]
    set text [read $in]
    close $in
    foreach corner $::corners {
        set scaled [file rootname $spef]_$corner.spef
        set out [open $scaled w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
        close $out
        foreach scene [scene_names] {
            if {[scene_corner $scene] eq $corner} { read_spef -corner $scene $scaled }
        }
    }
}
