set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# the SRAM has no view at -40 C, so its -55 C view stands in at the fast corner
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}

# the SRAM views give the read data's capacitance limit as 6.4e-14 in pF, which no load meets;
# the kit's own views say 0.064, so the flow reads a mended copy
proc mended_liberty {path} {
    if {![string match RM_IHPSG13_* [file tail $path]]} { return $path }
    set copy build/flow/liberty/[file tail $path]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
        file mkdir [file dirname $copy]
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

if {![info exists corners]} { set corners slow }
if {[info commands read_liberty] ne ""} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        foreach file [dict get $corner_libraries $corner] {
            set path [mended_liberty $platform/lib/$file]
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $path
            } else {
                read_liberty $path
            }
        }
    }
}
