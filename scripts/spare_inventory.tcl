# Spare cells of a routed level against their plan
#
# DB is the level's database, LEVEL tile or engine, SPARE_USED the level's list of spares in use
# (one name a line), SCAN_KEEP_PLAIN the name patterns of flops that stay off the chains, and
# FLOW_COMMON the flow's folder, whose spare_lib.tcl holds the clusters' contents and reach.
# SPARE_CHANGE_BAR sets what the engine's change units must keep: margin (the default) for
# release 1.2's change with half again as margin, bare for the change alone.

foreach name {DB LEVEL SPARE_USED FLOW_COMMON} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare_inventory: FAIL, $name is not set"
        exit 1
    }
}
if {![file readable $::env(SPARE_USED)]} {
    puts "spare_inventory: FAIL, SPARE_USED names $::env(SPARE_USED), which can't be read"
    exit 1
}
source [file join $::env(FLOW_COMMON) spare_lib.tcl]
source [file join $::env(FLOW_COMMON) scan_lib.tcl]
set level $::env(LEVEL)
if {![info exists ::spare_contents($level)]} {
    puts "spare_inventory: FAIL, LEVEL is $level, not tile or engine"
    exit 1
}

# Bar of the change units (H5)
# Release 1.2's change in spare kinds without the margin, as in spare_lib.tcl's note
set change_bare {INVx1 22 NAND2x1 23 NOR2x1 17 AOI22x1 3 XOR2x1 1 SDFHx1 4}
set change_bar margin
if {[info exists ::env(SPARE_CHANGE_BAR)] && $::env(SPARE_CHANGE_BAR) ne ""} {
    set change_bar $::env(SPARE_CHANGE_BAR)
}
switch -- $change_bar {
    margin { set change_need $::spare_change_need }
    bare { set change_need $change_bare }
    default {
        puts "spare_inventory: FAIL, SPARE_CHANGE_BAR is $change_bar, not margin or bare"
        exit 1
    }
}

read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc spare_matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Spares in use
set used {}
set handle [open $::env(SPARE_USED)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend used $line
    }
}
close $handle

# Planned clusters, as the placement hook recorded them
set property [odb::dbStringProperty_find $block spare_clusters]
if {$property eq "NULL"} {
    puts "spare_inventory: FAIL $design, the database records no spare clusters"
    exit 1
}
set planned [$property getValue]
if {$level eq "tile"} {
    # PE rows and columns from the ports, as the placement hook counts them: one act_in_valid bit
    # a row and one wt_we bit a column
    set ports [lmap bterm [$block getBTerms] { $bterm getName }]
    set rows [llength [lsearch -all -glob $ports {act_in_valid\[*\]}]]
    set columns [llength [lsearch -all -glob $ports {wt_we\[*\]}]]
    if {!$rows || !$columns} {
        puts "spare_inventory: FAIL $design, no act_in_valid or wt_we port gives the PE rows and columns"
        exit 1
    }
    set required {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend required r${row}c${column}n r${row}c${column}s
        }
    }
} else {
    set required [dict keys $::spare_engine_units]
}
foreach cluster $required {
    if {$cluster ni $planned} {
        fail "the plan has no cluster $cluster"
    }
}

# Spare cells by cluster
set found {}
foreach inst [$block getInsts] {
    set parsed [spare_parse [$inst getName]]
    if {$parsed ne ""} {
        dict set found [$inst getName] $inst
    } elseif {[string match spare_* [$inst getName]]} {
        fail "[$inst getName] is named as a spare but not as spare_<cluster>_<kind>_<n>"
    }
}
set expected {}
foreach cluster $planned {
    foreach {name master} [spare_cluster_cells $level $cluster] {
        dict set expected $name $master
    }
}
set kinds {}
set area 0.0
set missing {}
foreach {name master} $expected {
    if {![dict exists $found $name]} {
        lappend missing $name
        continue
    }
    set inst [dict get $found $name]
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
        fail "$name is $actual, not $master"
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    dict incr kinds [regsub {_ASAP7_75t_.*$} $actual {}]
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
if {[llength $missing]} {
    fail "[llength $missing] planned spares are missing, such as [lindex $missing 0]"
}
foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
        fail "$name belongs to no planned cluster"
    }
}

# State of each spare: an unused one has its inputs on tie nets and no output loaded (H4), and a
# flop its clock from its domain's port
foreach {name inst} $found {
    if {![dict exists $expected $name]} {
        continue
    }
    lassign [spare_parse $name] cluster kind index
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        set clock [clock_of $inst]
        set wanted [spare_flop_clock $cluster $index]/rise
        if {$clock ne $wanted} {
            fail "$name is clocked from {$clock}, not $wanted"
        }
        if {$name ni $used && ![spare_flop_unused $inst]} {
            fail "$name is not listed as used, but its D, SI or SE is off the tie nets or its output is loaded"
        }
        continue
    }
    if {[string match TIE* $master] || $name in $used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && ![spare_is_tie_net [$iterm getNet]]} {
            fail "$name is not listed as used, but its input $pin is off the tie nets"
        }
        if {[$iterm isOutputSignal] && [spare_output_loaded $iterm]} {
            fail "$name is not listed as used, but its output $pin drives a net"
        }
    }
}
foreach name $used {
    if {![dict exists $found $name]} {
        fail "$::env(SPARE_USED) lists $name, which is no spare of $design"
    }
}

# Every other flop on a chain: scan_en on its SE through buffers and inverter pairs, and its SI off
# the tie nets. Flops that stay plain (synchronizers) are left out, as in the flow.
set keep_plain [expr {[info exists ::env(SCAN_KEEP_PLAIN)] ? $::env(SCAN_KEEP_PLAIN) : ""}]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    fail "$design has no scan_en port"
}
set enabled {}
set pending [list [$scan_enable getNet] 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {$net eq "NULL" || [dict exists $enabled $net]} {
        continue
    }
    dict set enabled $net $inverted
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend pending [$out getNet] [expr {$inverted ^ [is_inverter $inst]}]
                }
            }
        }
    }
}
set off_chain {}
set registers {}
foreach inst [$block getInsts] {
    if {![spare_is_flop $inst]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $found $name]} {
        continue
    }
    lappend registers $inst
    set plain 0
    foreach pattern $keep_plain {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain || $name in $used} {
        continue
    }
    set enable [$inst findITerm SE]
    set shift [$inst findITerm SI]
    if {$enable eq "NULL" || $shift eq "NULL" || ![dict exists $enabled [$enable getNet]] \
            || [dict get $enabled [$enable getNet]] || [spare_is_tie_net [$shift getNet]] || [$shift getNet] eq "NULL"} {
        lappend off_chain $name
    }
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] flops are neither on a chain nor listed as used spares, such as [lindex $off_chain 0]"
}

# Reach: the nearest cluster centre from each register's centre
set centres {}
foreach cluster $planned {
    set insts {}
    foreach {name master} [spare_cluster_cells $level $cluster] {
        if {[dict exists $found $name]} {
            lappend insts [dict get $found $name]
        }
    }
    if {[llength $insts]} {
        dict set centres $cluster [spare_centre $insts]
    }
}
# The clusters' centres and flop clocks, for the integration notes, where CLUSTERS_OUT names a file
if {[info exists ::env(CLUSTERS_OUT)] && $::env(CLUSTERS_OUT) ne ""} {
    set handle [open $::env(CLUSTERS_OUT) w]
    puts $handle "# Spare clusters of $design from its final database, written by scripts/spare_inventory.tcl"
    puts $handle "# cluster  x_um  y_um  cells  flop clocks"
    foreach cluster $planned {
        if {![dict exists $centres $cluster]} {
            continue
        }
        lassign [dict get $centres $cluster] x y
        set clocks {}
        set cells 0
        foreach {name master} [spare_cluster_cells $level $cluster] {
            if {![dict exists $found $name]} {
                continue
            }
            incr cells
            if {[string match SDF* $master]} {
                lappend clocks [lindex [split [clock_of [dict get $found $name]] /] 0]
            }
        }
        puts $handle [format "%s %.2f %.2f %d %s" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] $cells [join $clocks ,]]
    }
    close $handle
}

set reach [expr {$::spare_reach($level) * $dbu}]
set worst 0
set worst_name ""
set nearest {}
foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best 1e30
    dict for {cluster centre} $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        set best [expr {min($best, $distance)}]
    }
    dict set nearest [$inst getName] [list $x $y]
    if {$best > $worst} {
        set worst $best
        set worst_name [$inst getName]
    }
}
if {![llength $registers]} {
    fail "$design has no registers"
} elseif {$worst > $reach} {
    fail [format "register %s is %.1f um from the nearest cluster, over %.0f um" $worst_name [expr {$worst / $dbu}] \
        $::spare_reach($level)]
}

# Release 1.2's change beside the four units (engine): unused spares by kind in the clusters within
# reach of any of their registers (H5)
set served_note ""
if {$level eq "engine"} {
    set unit_points {}
    foreach {unit patterns} $::spare_engine_units {
        if {$unit ni $::spare_change_units} {
            continue
        }
        foreach inst $registers {
            set plain [string map {\\ {}} [$inst getName]]
            if {[spare_matches_any $plain $patterns]} {
                lappend unit_points [dict get $nearest [$inst getName]]
            }
        }
    }
    set served {}
    set clusters 0
    dict for {cluster centre} $centres {
        set near 0
        foreach point $unit_points {
            if {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        incr clusters
        foreach {name master} [spare_cluster_cells $level $cluster] {
            if {[dict exists $found $name] && $name ni $used} {
                dict incr served [regsub {_ASAP7_75t_.*$} $master {}]
            }
        }
    }
    set counts {}
    foreach {kind need} $change_need {
        set have [expr {[dict exists $served $kind] ? [dict get $served $kind] : 0}]
        lappend counts "$kind $have/$need"
        if {$have < $need} {
            fail "the clusters within reach of [join $::spare_change_units {, }] hold $have $kind, under $need\
                at the $change_bar bar"
        }
    }
    set short {}
    foreach {kind need} $::spare_change_need {
        set have [expr {[dict exists $served $kind] ? [dict get $served $kind] : 0}]
        if {$have < $need} {
            lappend short "$kind $have/$need"
        }
    }
    set served_note "; beside the change units $clusters clusters at the $change_bar bar: [join $counts {, }]"
    if {[llength $short]} {
        append served_note "; margin bar not met ([join $short {, }])"
    } else {
        append served_note "; margin bar met"
    }
}

# Spares in use by kind
set used_kinds {}
foreach name $used {
    if {[dict exists $found $name]} {
        dict incr used_kinds [regsub {_ASAP7_75t_.*$} [[[dict get $found $name] getMaster] getName] {}]
    }
}
set used_note none
if {[dict size $used_kinds]} {
    set used_note [join [lmap {kind count} $used_kinds { string cat "$count $kind" }] {, }]
}

set summary [format "%d clusters, %d cells (%s), %.2f um2; reach %.1f um at most (%s), limit %.0f um%s; used: %s" \
    [llength $planned] [tcl::mathop::+ 0 {*}[dict values $kinds]] \
    [join [lmap {kind count} $kinds { string cat "$count $kind" }] {, }] $area [expr {$worst / $dbu}] \
    [string map {\\ {}} $worst_name] $::spare_reach($level) $served_note $used_note]
puts "spare_inventory: $design $summary"
foreach text $failures {
    puts "spare_inventory: FAIL $design, $text"
}
if {[llength $failures]} {
    exit 1
}
puts "spare_inventory: PASS $design"
