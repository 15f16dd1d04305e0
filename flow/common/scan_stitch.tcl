# Scan chains by location: scan_in[i], SI to QN from flop to flop, scan_out[i]

source $::env(FLOW_COMMON)/scan_lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "scan_stitch: the design has no scan flops, so scan_swap.tcl has not run"
}

# First placement
# The flow skips its own when every pin is placed already.
if {![[lindex $flops 0] isPlaced]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One clock and edge for every chain
set clocks [lsort -unique [lmap flop $flops { clock_of $flop }]]
if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    error "scan_stitch: the scan flops see the clocks {$clocks}, and chains never mix them"
}

# West to east, one band a chain, each band a serpentine from north (scan_in) to south (scan_out)
set ranked [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
set count [llength $ranked]
set core [$block getCoreArea]
set band_height [expr {[$core dy] / double($dbu)}]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $ranked $first $last]
    set band_width [expr {([lindex $members end 1] - [lindex $members 0 1]) / double($dbu) + 1.0}]

    # Stripes sqrt(3 W H / N) high give the shortest serpentine through N flops spread over W by H.
    set stripe [expr {max(0.54, sqrt(3.0 * $band_width * $band_height / [llength $members]))}]
    set stripe [expr {int($stripe * $dbu)}]

    set rows {}
    foreach member $members {
        lassign $member flop x y
        dict lappend rows [expr {([$core yMax] - $y) / $stripe}] [list $flop $x]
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

    # A chain ends on a flop whose output drives no port, so that scan_out gets a net of its own.
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        set output [[[lindex $order $index] findITerm QN] getNet]
        if {$output eq "NULL" || ![llength [$output getBTerms]]} break
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Stitch
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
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

    # The RTL's tie on scan_out goes
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        foreach pin [$tied getITerms] {
            set cell [$pin getInst]
            if {[string match TIE* [[$cell getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $cell
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $port connect $net

    lappend report "chain $chain: [llength $order] flops"
    set listing [open $::env(RESULTS_DIR)/scan_chain_$chain.txt w]
    puts $listing [join [lmap flop $order { $flop getName }] \n]
    close $listing
}
puts "scan_stitch: [join $report {, }] on [lindex $clocks 0]"
