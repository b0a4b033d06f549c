source scripts/checks.tcl
source flow/eco/spares.tcl
set reach_limit 150.0
set release_distance 20.0

set lefs [expr {[info exists ::env(CHECK_SPARES_LEF)] && $::env(CHECK_SPARES_LEF) ne "" ? [input CHECK_SPARES_LEF] : {}}]
read_layout [input CHECK_SPARES_LAYOUT] $lefs
set block [ord::get_db_block]
say "level: [$block getName]"
if {[info exists ::env(CHECK_SPARES_EDIT)] && $::env(CHECK_SPARES_EDIT) ne ""} { source $::env(CHECK_SPARES_EDIT) }

# the spare cells that a metal change has taken, as its stage lists them
set used {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set stream [open [input CHECK_SPARES_USED]]
    set used [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
    close $stream
}

# groups by their index, each cell by its kind
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
        dict set groups $index $kind $inst
    }
}
result groups [expr {[dict size $groups] > 0}] "[dict size $groups] spare groups"

# groups of release 2.0 also hold a scan flop behind a clock gate of their own
set registers 0
dict for {index cells} $groups {
    if {[dict exists $cells flop]} { set registers 1 }
}
set register_kinds {gate flop high}

# every group holds each kind with its master, and at least one tie-low cell
set kinds [dict create {*}$::spare_cells]
if {$registers} { dict set kinds gate sg13g2_slgcp_1; dict set kinds flop sg13g2_sdfrbpq_1 }
set incomplete {}
set wrong_master {}
foreach index [dict keys $groups] {
    set cells [dict get $groups $index]
    foreach kind [dict keys $kinds] {
        if {![dict exists $cells $kind]} {
            lappend incomplete spare_${index}_$kind
        } elseif {[[[dict get $cells $kind] getMaster] getName] ne [dict get $kinds $kind]} {
            lappend wrong_master spare_${index}_$kind
        }
    }
    if {![dict exists $cells low0]} { lappend incomplete spare_${index}_low0 }
}
result complete [expr {[llength $incomplete] == 0}] \
    [expr {[llength $incomplete] ? "missing: [lrange $incomplete 0 4]" : "every group holds [join [dict keys $kinds] {, }] and its ties"}]
result masters [expr {[llength $wrong_master] == 0}] \
    [expr {[llength $wrong_master] ? "other masters: [lrange $wrong_master 0 4]" : "each kind on its cell"}]

# inputs on the group's own tie-low cells, outputs open
set untied {}
set driven {}
foreach index [dict keys $groups] {
    dict for {kind inst} [dict get $groups $index] {
        if {[$inst getName] in $used} continue
        if {$registers && $kind in $register_kinds} continue
        set tie [string match low* $kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                set source NULL
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} { set source [$other getInst] }
                    }
                }
                if {$source eq "NULL" || ![regexp "^spare_${index}_low\\d+$" [$source getName]] \
                    || [[$source getMaster] getName] ne $::spare_tie_cell} {
                    lappend untied [$inst getName]/[$mterm getName]
                }
            } elseif {!$tie && $net ne "NULL"} {
                lappend driven [$inst getName]/[$mterm getName]
            } elseif {$tie && $net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} continue
                    if {![regexp "^spare_${index}_" [[$other getInst] getName]]
                        || ($registers && [[$other getMTerm] getName] ni {D} && [string match *_flop [[$other getInst] getName]])} {
                        lappend driven [$inst getName]/[$mterm getName]
                    }
                }
            }
        }
    }
}
result tied [expr {[llength $untied] == 0}] \
    [expr {[llength $untied] ? "[llength $untied] inputs not on the group's tie-low: [lrange $untied 0 4]" : "every input on its group's tie-low cell"}]
result open [expr {[llength $driven] == 0}] \
    [expr {[llength $driven] ? "[llength $driven] outputs reach other cells: [lrange $driven 0 4]" : "every output open but the ties'"}]

# the flop and its gate: the flop's data on the group's tie-low, its reset on the group's tie-high,
# its clock from its own gate alone, the gate's enable from the flop's output, both scan enables on
# the scan enable port, and the flop's output on nothing but its gate and the next scan input
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# a net that a port reaches through buffers, delay cells and pairs of inverters alone
proc from_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {$port ne "NULL" && $net eq [$port getNet]} { return [expr {$inverted % 2 == 0}] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inverted
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return 0
        }
        set net [pin_net $driver A]
    }
    return 0
}

if {$registers} {
    set faults {}
    set scan_port [$block findBTerm scan_en]
    foreach index [dict keys $groups] {
        set cells [dict get $groups $index]
        if {![dict exists $cells flop] || ![dict exists $cells gate]} continue
        set flop [dict get $cells flop]
        set gate [dict get $cells gate]
        if {[$flop getName] in $used || [$gate getName] in $used} continue
        set low [net_driver [pin_net $flop D]]
        if {$low eq "NULL" || ![regexp "^spare_${index}_low\\d+$" [$low getName]]} { lappend faults "[$flop getName]/D not on its group's tie-low" }
        set high [net_driver [pin_net $flop RESET_B]]
        if {$high eq "NULL" || [$high getName] ne "spare_${index}_high"} { lappend faults "[$flop getName]/RESET_B not on its group's tie-high" }
        set clock [pin_net $flop CLK]
        if {$clock eq "NULL" || [net_driver $clock] ne $gate || [llength [$clock getITerms]] != 2} {
            lappend faults "[$flop getName]/CLK not on its own gate alone"
        }
        # the flop's output through the buffers and inverter pairs that repair put on it: its gate's
        # enable and scan inputs alone
        set tree [list [list [pin_net $flop Q] 0]]
        set reaches_gate 0
        for {set i 0} {$i < [llength $tree]} {incr i} {
            lassign [lindex $tree $i] net inverted
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} continue
                set name [[$other getMTerm] getName]
                set master [[[$other getInst] getMaster] getName]
                if {[$other getInst] eq $gate && $name eq "GATE" && !$inverted} { set reaches_gate 1; continue }
                if {$name eq "SCD"} continue
                if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend tree [list [pin_net [$other getInst] X] $inverted]
                    continue
                }
                if {[string match sg13g2_inv_* $master]} {
                    lappend tree [list [pin_net [$other getInst] Y] [expr {!$inverted}]]
                    continue
                }
                lappend faults "[$flop getName]/Q reaches [[$other getInst] getName]/$name"
            }
        }
        if {!$reaches_gate} { lappend faults "[$gate getName]/GATE not on its flop's output" }
        foreach inst [list $flop $gate] {
            set net [pin_net $inst SCE]
            if {![from_port $net $scan_port]} { lappend faults "[$inst getName]/SCE not on scan_en" }
        }
        set clock_in [pin_net $gate CLK]
        set tree_driver [expr {$clock_in eq "NULL" ? "NULL" : [net_driver $clock_in]}]
        if {$clock_in eq "NULL" || ($tree_driver ne "NULL" && [string match spare_* [$tree_driver getName]])} {
            lappend faults "[$gate getName]/CLK not on the clock tree"
        }
        if {[dict exists $cells high]} {
            set net [pin_net [dict get $cells high] L_HI]
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] || ([$other getInst] eq $flop && [[$other getMTerm] getName] eq "RESET_B")} continue
                    lappend faults "spare_${index}_high reaches [[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
        }
    }
    foreach fault $faults { puts "spare register fault: $fault" }
    result registers [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : "every spare flop clocked by its own gate, enabled by its own output, tied and in scan"}]
}

# each used cell drives a load and has no input left on a tie-low cell
set unused {}
set used_groups {}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_(\d+|release)_} $name -> index]} {
        lappend unused "$name is no spare cell"
        continue
    }
    if {$index ne "release"} { lappend used_groups $index }
    set loads 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::spare_tie_cell
                    && [string match spare_* [[$other getInst] getName]]} { lappend unused "$name/[$mterm getName] tied" }
            }
        } else {
            incr loads [expr {[llength [$net getITerms]] - 1}]
        }
    }
    if {$loads == 0} { lappend unused "$name drives nothing" }
}
if {[llength $used]} {
    result used [expr {[llength $unused] == 0}] \
        [expr {[llength $unused] ? [join [lrange $unused 0 4] {; }] : "[llength $used] cells taken by the metal change, each connected"}]
}

# count, area, spacing and reach of the cells left free
# the cells that a change took are renamed in this session only, which writes no database
foreach name $used {
    if {[regexp {^spare_\d+_} $name]} { [$block findInst $name] rename used_$name }
}
# the farthest free point from the nearest of some cells' centres
proc farthest_from {block centres} {
    set farthest 0.0
    foreach point [spare_free_points $block $::spare_sample] {
        lassign $point x y
        set nearest 1e9
        foreach centre $centres {
            set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    return $farthest
}
result reach [report_spares $block $reach_limit] "within $reach_limit um, as the line above gives"
if {$registers} {
    foreach kind {nor inv buf flop} {
        set centres {}
        dict for {index cells} $groups {
            if {![dict exists $cells $kind] || [string match used_* [[dict get $cells $kind] getName]]} continue
            lassign [box_microns [[dict get $cells $kind] getBBox]] x0 y0 x1 y1
            lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
        set farthest [farthest_from $block $centres]
        result reach_$kind [expr {[llength $centres] > 0 && $farthest <= $reach_limit}] \
            [format "a free %s within %.1f um of every free point, from %d groups" $kind $farthest [llength $centres]]
    }
}

# after a metal change, the reach of each kind that it took, from the groups that still hold one
set taken_kinds {}
foreach name $used {
    if {[regexp {^spare_\d+_(\w+)$} $name -> kind]} { lappend taken_kinds $kind }
}
foreach kind [lsort -unique $taken_kinds] {
    set centres {}
    dict for {index cells} $groups {
        if {![dict exists $cells $kind] || [string match used_* [[dict get $cells $kind] getName]]} continue
        lassign [box_microns [[dict get $cells $kind] getBBox]] x0 y0 x1 y1
        lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    say [format "reach after the change: %s in %d groups, every free point within %.1f um" \
        $kind [llength $centres] [farthest_from $block $centres]]
}

# the release number's tie cells, each with a cell of the other polarity beside it
set release {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_release_(\d+)$} [$inst getName] -> bit]} { dict set release $bit $inst }
}
if {[dict size $release]} {
    set far {}
    dict for {bit spare} $release {
        set tie NULL
        foreach polarity {high low} {
            set name [string map {[ \\[ ] \\]} "u_packet_link.u_assembler.g_release\[$bit\].u_tie.g_$polarity.u_cell"]
            set found [$block findInst $name]
            if {$found ne "NULL"} { set tie $found }
        }
        if {$tie eq "NULL"} {
            lappend far "bit $bit has no tie cell"
            continue
        }
        lassign [box_microns [$tie getBBox]] tx ty
        lassign [box_microns [$spare getBBox]] sx sy
        set distance [expr {hypot($tx - $sx, $ty - $sy)}]
        if {$distance > $release_distance} { lappend far [format "bit %d %.1f um" $bit $distance] }
        if {[[$tie getMaster] getName] eq [[$spare getMaster] getName]} { lappend far "bit $bit spare of the same polarity" }
        set connected 0
        foreach inst [list $tie $spare] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { incr connected }
            }
        }
        if {$connected != 1} { lappend far "bit $bit with $connected of its two tie cells connected" }
    }
    result release [expr {[dict size $release] == 16 && [llength $far] == 0}] \
        [expr {[llength $far] ? [join [lrange $far 0 4] {; }] : "[dict size $release] release bits, each with two tie cells of opposite polarity within $release_distance um, one connected and the other open"}]
}
finish
