# the clock-tree plan's variants (Power, section Clock-tree plan): the tracker's tree built on its
# placed database as one variant asks, before any timing repair, so that the variants differ in
# the tree alone; the power estimate then prices each tree with the workload's activity
#   CLOCK_PLAN_GATES    as_placed, or centroid: each clock gate of the function moved to the
#                       centroid of the registers that it clocks, then legalized
#   CLOCK_PLAN_BUFFERS  the cells that the tree may use; empty: the builder's own choice
set corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
source flow/clocks.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
scale_estimates

foreach name {CLOCK_PLAN_GATES CLOCK_PLAN_BUFFERS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set gates_rule $::env(CLOCK_PLAN_GATES)
if {$gates_rule ni {as_placed centroid}} { error "CLOCK_PLAN_GATES is $gates_rule, not as_placed or centroid" }

# the function's clock gates, with the registers that each clocks directly at placement; the
# spare groups' gates stay with their groups
set moved 0
set offsets {}
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "clock gate [$inst getName] drives no register" }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] gx gy
    lappend offsets [expr {(abs($gx - $cx) + abs($gy - $cy)) / 1000.0}]
    if {$gates_rule eq "centroid"} {
        $inst setLocation $cx $cy
        incr moved
    }
}
set offsets [lsort -real $offsets]
puts [format "clock gates of the function: %d, from the centroid of their registers: median %.1f um, most %.1f um; %d moved" \
    [llength $offsets] [lindex $offsets [expr {[llength $offsets] / 2}]] [lindex $offsets end] $moved]
if {$moved} {
    detailed_placement
    check_placement -verbose
}

# the tree, with the stage's own settings and the variant's cells
estimate_parasitics -placement
set options {-sink_clustering_size 8 -max_skew 0.25 -may_skew 0.15}
if {$::env(CLOCK_PLAN_BUFFERS) ne ""} { lappend options -buf_list $::env(CLOCK_PLAN_BUFFERS) }
puts "clock_tree_synthesis $options"
clock_tree_synthesis {*}$options
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
report_insertion
puts "before repair:"
report_corners
write_def $stage_out/cts.def
