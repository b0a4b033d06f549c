proc synchronizer_stages {block} {
    set stages {}
    foreach inst [$block getInsts] {
        if {![string match {*.first$*} [$inst getName]]} continue
        lappend stages $inst
        set output [$inst findITerm Q]
        foreach reader [[$output getNet] getITerms] {
            if {[$reader getInst] ne $inst} { lappend stages [$reader getInst] }
        }
    }
    return $stages
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# a cell left driving nothing goes, and so do the cells that fed only it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unloaded $input }
    }
    odb::dbNet_destroy $net
}

proc replace_scan_flops {block swaps enable} {
    set kept [synchronizer_stages $block]
    set scan_enable [port_net $block $enable]
    set replaced 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $swaps $plain] || $inst in $kept} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set master [[$block getDataBase] findMaster [dict get $swaps $plain]]
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $scan_enable
        incr replaced
    }
    return $replaced
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        set scan_input [$inst findITerm SCD]
        if {$scan_input ne "NULL" && [[$inst getMaster] getType] eq "CORE"} { lappend flops $inst }
    }
    return $flops
}

# each chain takes a band of flops from west to east and snakes through an even number of
# columns of it, down one and up the next, so that it starts and ends at the north edge
proc stitch_scan_chains {block chains columns_per_chain} {
    set flops {}
    foreach inst [scan_flops $block] {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set per_column [expr {([llength $members] + $columns_per_chain - 1) / $columns_per_chain}]
        set order {}
        for {set column 0} {$column < $columns_per_chain} {incr column} {
            set cells [lrange $members [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
            set cells [lsort -integer -index 1 $cells]
            if {$column % 2 == 0} { set cells [lreverse $cells] }
            lappend order {*}[lmap cell $cells { lindex $cell 2 }]
        }

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            set scan_input [$inst findITerm SCD]
            if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
            $scan_input connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL"} { remove_unloaded $old }
        $port connect $previous
        lappend lengths [llength $order]
    }
    return $lengths
}
