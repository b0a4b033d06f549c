source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(RECEIVER_SETTINGS)]} { source $::env(RECEIVER_SETTINGS) }
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$tracker_lef ne ""} {
    read_lef $tracker_lef
}

# the SRAM views give the read data's capacitance limit as 6.4e-14 in pF, which no load meets;
# the kit's own views say 0.064, so the stages read a mended copy
proc mended_liberty {path} {
    if {![string match RM_IHPSG13_* [file tail $path]]} { return $path }
    set copy $::liberty_copies/[file tail $path]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
        file mkdir $::liberty_copies
        set in [open $path]
        set text [read $in]
        close $in
        regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\1"0.064"} text
        set out [open $copy.[pid] w]
        puts -nonewline $out $text
        close $out
        file rename -force $copy.[pid] $copy
    }
    return $copy
}

# with modes, each mode and corner is a scene of its own
if {![info exists corners]} { set corners slow }
if {[llength $corners] > 1 && ![info exists modes]} { define_corners {*}$corners }
set corner_files {}
foreach corner $corners {
    set files [lmap file [dict get $corner_libraries $corner] { mended_liberty $platform/lib/$file }]
    if {$tracker_views ne ""} {
        lappend files $tracker_views/${tracker_master}_$corner.lib
    }
    dict set corner_files $corner $files
    foreach file $files {
        if {[llength $corners] > 1 && ![info exists modes]} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

if {[file extension $stage_in] eq ".odb"} {
    read_db $stage_in
} elseif {[file extension $stage_in] eq ".v"} {
    read_verilog $stage_in
    link_design $design
}

proc read_constraints {file {mode ""}} {
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    with_output_to_variable messages { read_sdc {*}$options $file }
    puts $messages
    if {[regexp -line {^.*(not found|matches nothing).*$} $messages unmatched]} {
        error "$file: $unmatched"
    }
}

proc read_modes {} {
    foreach mode $::modes {
        set ::env(SIGNOFF_MODE) $mode
        read_constraints $::sdc_file $mode
    }
    unset ::env(SIGNOFF_MODE)
}

if {[info exists modes]} {
    read_modes
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner]
        }
    }
} else {
    read_constraints $sdc_file
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use sg13g2_slgcp_1

proc write_stage {name} {
    write_db $::stage_out/$name.odb
    write_def $::stage_out/$name.def
}
