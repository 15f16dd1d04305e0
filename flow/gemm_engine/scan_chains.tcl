# Engine scan chains
# Core chain k already runs through chain k mod 2 of the four tiles of column k / 2 in the RTL.
# Here the engine's own core_clk flops are cut into eight slices from west to east, and slice k
# is appended to chain k between the last tile and scan_out[k], south to north. The fabric_clk
# flops form chain 8 on their own.

source $::env(FLOW_COMMON)/scan_lib.tcl

set block [ord::get_db_block]
set core_chains 8
set fabric_chain 8

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "scan_chains: no scan flops; was scan_swap.tcl run after the floorplan?"
}

# First placement
# The flow skips its own when every pin is placed already, as here.
if {![[lindex $flops 0] isPlaced]} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock domains
set core {}
set fabric {}
foreach flop $flops {
    set clock [clock_of $flop]
    switch -- $clock {
        core_clk/rise { lappend core [list $flop {*}[centre $flop]] }
        fabric_clk/rise { lappend fabric [list $flop {*}[centre $flop]] }
        default { error "scan_chains: [$flop getName] is clocked by '$clock', which no chain takes" }
    }
}

# Serpentine through a set of placed flops, rows of about three flops' spacing from south to north
proc serpentine {members} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set stripe [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $members])))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set rows {}
    foreach member $members {
        lassign $member flop x y
        dict lappend rows [expr {int(($y - $bottom) / $stripe)}] [list $flop $x]
    }
    set order {}
    set reverse 0
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 1 [dict get $rows $row]]
        if {$reverse} {
            set line [lreverse $line]
        }
        lappend order {*}[lmap item $line { lindex $item 0 }]
        set reverse [expr {!$reverse}]
    }

    # The chain ends on a flop whose output drives no port, so that scan_out gets a net of its own.
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        set output [[[lindex $order $index] findITerm QN] getNet]
        if {$output eq "NULL" || ![llength [$output getBTerms]]} break
    }
    concat [lreplace $order $index $index] [list [lindex $order $index]]
}

# Chain from the net that now reaches scan_out[chain] (or from scan_in[chain]) through the flops
proc stitch {chain order from_input} {
    set block [ord::get_db_block]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$from_input} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $net
        }
    } else {
        set net [$out_port getNet]
    }

    # The port leaves its old net, and a tie cell that only held it low goes too. An old net
    # that still joins the last tile to the slice keeps the port's name, which the written
    # netlist would merge with the port, so it is renamed.
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        foreach pin [$old getITerms] {
            set cell [$pin getInst]
            if {[string match TIE* [[$cell getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $cell
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        } elseif {[$old getName] eq [$out_port getName]} {
            $old rename "scan_tiles_$chain"
        }
    }

    foreach flop $order {
        set input [$flop findITerm SI]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]__qn"]
            $output connect $net
        }
    }
    $out_port connect $net

    set listing [open $::env(RESULTS_DIR)/scan_chain_$chain.txt w]
    puts $listing [join [lmap flop $order { $flop getName }] \n]
    close $listing
}

# Core chains
set ranked [lsort -integer -index 1 $core]
set count [llength $ranked]
set report {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lrange $ranked [expr {$chain * $count / $core_chains}] \
        [expr {($chain + 1) * $count / $core_chains - 1}]]
    stitch $chain [serpentine $members] 0
    lappend report "chain $chain: tiles and [llength $members] flops"
}

# Fabric chain
if {[llength $fabric]} {
    stitch $fabric_chain [serpentine $fabric] 1
    lappend report "chain $fabric_chain: [llength $fabric] fabric flops"
}
puts "scan_chains: [join $report {, }]"

# Port names on their own nets only
foreach port [$block getBTerms] {
    set namesake [$block findNet [$port getName]]
    if {$namesake ne "NULL" && $namesake ne [$port getNet]} {
        error "scan_chains: net [$port getName] is not on the port of that name"
    }
}
