# A placed tile against its floorplan, pin plan and scan targets, stopping the run on any miss

source $::env(FLOW_COMMON)/scan_lib.tcl
source $::env(FLOW_COMMON)/spare_lib.tcl

if {[info exists ::env(CHECK_DB)] && [ord::get_db_block] eq "NULL"} {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "check_floorplan: no design is loaded and CHECK_DB names none"
}
set tech [ord::get_db_tech]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
set dbu $::dbu
set ::failures {}
set notes {}

proc fail {text} {
    lappend ::failures $text
}

proc um {value} {
    expr {$value / $::dbu}
}

# Core and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 0.95 || $aspect > 1.05} {
    fail [format "die is %.1f x %.1f um, not near-square" [um [$die dx]] [um [$die dy]]]
}
set target [odb::dbDoubleProperty_find $block tile_cell_area]
if {$target eq "NULL"} {
    fail "no tile_cell_area on the block; floorplan.tcl did not size this core"
} else {
    set planned [expr {100.0 * [$target getValue] / $core_area}]
    if {$planned > $::env(TILE_MAX_UTILIZATION)} {
        fail [format "the netlist fills %.1f%% of the core, over %s%%" $planned $::env(TILE_MAX_UTILIZATION)]
    }
    if {[info exists ::env(TILE_MIN_UTILIZATION)] && $::env(TILE_MIN_UTILIZATION) ne ""
            && $planned < $::env(TILE_MIN_UTILIZATION)} {
        fail [format "the netlist fills %.1f%% of the core, under %s%%" $planned $::env(TILE_MIN_UTILIZATION)]
    }
    lappend notes [format "netlist with scan flops at %.1f%% of the core" $planned]
}
lassign $::env(TILE_CORE_SIZE) core_width core_height
if {abs([um [$core dx]] - $core_width) > 1e-6 || abs([um [$core dy]] - $core_height) > 1e-6} {
    fail [format "core is %.3f x %.3f um, not the configured %s" [um [$core dx]] [um [$core dy]] $::env(TILE_CORE_SIZE)]
}
set cell_area 0.0
set spare_area 0.0
set spares 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[spare_parse [$inst getName]] ne ""} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "[$inst getName] lies outside the core"
        }
    }
}
lappend notes [format "utilization %.1f%% (%.1f%% without the %d spare cells of %.1f um2), %d cells, %.1f%% SLVT" \
    [expr {100 * $cell_area / $core_area}] [expr {100 * ($cell_area - $spare_area) / $core_area}] $spares $spare_area \
    $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.28 * $cells} {
    fail [format "SLVT cells are %.1f%% of all, over 28%%" [expr {100.0 * $slvt / $cells}]]
}

# Routing layers
set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6"
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
            fail "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# Pins: side, layer, partners and keep-outs
proc pin_of {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        fail "no port $name"
        return {}
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        fail "$name has no pin"
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sides {
    north M5 {core_clk tile_rst scan_en scan_in* psum_in* wt_data* wt_we* wt_bank}
    south M5 {psum_out* scan_out*}
    west M4 {act_in_*}
    east M4 {act_out_*}
}
set keepout [expr {1.0 * $dbu}]
set columns [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {wt_we\[*}]]
set placed {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set found ""
    foreach {side layer patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found [list $side $layer]
            }
        }
    }
    if {$found eq ""} {
        fail "$name has no side in the pin plan"
        continue
    }
    lassign $found side layer
    set pin [pin_of $name]
    if {$pin eq ""} continue
    lassign $pin on x y
    dict set placed $name [list $x $y]
    if {$on ne $layer} {
        fail "$name is on $on, not $layer"
    }
    set edge [dict get {north yMax south yMin west xMin east xMax} $side]
    set along [expr {$side in {north south} ? $x : $y}]
    set limit [expr {$side in {north south} ? [$die xMax] : [$die yMax]}]
    if {abs(($side in {north south} ? $y : $x) - [$die $edge]) > 0.5 * $dbu} {
        fail "$name is not on the $side edge"
    }
    if {$along < $keepout || $along > $limit - $keepout} {
        fail "$name lies within 1 um of a corner"
    }
}
foreach {name spot} $placed {
    if {[regsub {^psum_in} $name psum_out partner] || [regsub {^scan_in} $name scan_out partner]} {
        if {[dict exists $placed $partner] && [lindex [dict get $placed $partner] 0] != [lindex $spot 0]} {
            fail "$partner is not straight below $name"
        }
    }
    if {[regsub {^act_in} $name act_out partner]} {
        if {[dict exists $placed $partner] && [lindex [dict get $placed $partner] 1] != [lindex $spot 1]} {
            fail "$partner is not level with $name"
        }
    }
    if {[regexp {^psum_in\[(\d+)\]$} $name -> bit]} {
        set column [expr {$bit / 32}]
        set share [expr {double([$die dx]) / $columns}]
        set x [lindex $spot 0]
        if {$x < $column * $share || $x > ($column + 1) * $share} {
            fail "$name is not over local column $column"
        }
    }
}
if {[dict exists $placed core_clk]} {
    set offset [expr {abs([lindex [dict get $placed core_clk] 0] - [$die xMax] / 2.0)}]
    if {$offset > 0.048 * $dbu} {
        fail [format "core_clk is %.3f um off the centre" [um $offset]]
    }
}
foreach supply {VDD VSS} {
    set port [$block findBTerm $supply]
    set layers {}
    if {$port ne "NULL"} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $layers] ne "M6"} {
        fail "$supply pins are on {[lsort -unique $layers]}, not M6 straps alone"
    }
}

# Scan chains
# Loads reached from a net through buffers and inverters, as repair may have put them in.
proc loads_of {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend found [list port [$port getName] $inverted]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet] [expr {$inverted ^ [is_inverter $inst]}]
                    }
                }
            } else {
                lappend found [list [[$pin getMTerm] getName] $inst $inverted]
            }
        }
    }
    return $found
}

# An unused spare flop (D, SI and SE on tie nets, no output loaded) stays off the chains, as does
# a used spare that SPARE_USED lists; every other scan flop must be on one (H4).
set used_spares {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set handle [open $::env(SPARE_USED)]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend used_spares $line
        }
    }
    close $handle
}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        if {[spare_flop_unused $inst] || ([$inst getName] in $used_spares)} {
            incr spare_flops
            continue
        }
        dict set scan_flops $inst 0
    }
    foreach pattern $::env(SCAN_KEEP_PLAIN) {
        if {[string match $pattern [$inst getName]] && [is_scan_flop $inst]} {
            fail "[$inst getName] belongs to a synchronizer but has a scan twin"
        }
    }
}
set enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach load [loads_of $enable] {
    lassign $load pin inst inverted
    if {$pin eq "SE" && [is_scan_flop $inst]} {
        if {$inverted} {
            fail "[$inst getName] gets scan_en inverted"
        }
        incr enabled
    }
}
if {$enabled != [dict size $scan_flops]} {
    fail "scan_en reaches $enabled SE pins of [dict size $scan_flops] scan flops"
}

set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    while {1} {
        set next {}
        set ended 0
        foreach load [loads_of $net] {
            lassign $load pin inst
            if {$pin eq "SI"} {
                lappend next $inst
            } elseif {$pin eq "port" && $inst eq "scan_out\[$chain\]"} {
                set ended 1
            }
        }
        if {$ended && ![llength $next]} break
        if {[llength $next] != 1} {
            fail "chain $chain forks or breaks after $length flops ([llength $next] SI pins, end $ended)"
            break
        }
        set flop [lindex $next 0]
        if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
            fail "chain $chain passes [$flop getName] twice or through a plain flop"
            break
        }
        dict set scan_flops $flop 1
        lappend clocks [clock_of $flop]
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    if {[llength [lsort -unique $clocks]] > 1} {
        fail "chain $chain mixes the clocks {[lsort -unique $clocks]}"
    }
}
set left [llength [lmap {flop used} $scan_flops { if {$used} continue; set flop }]]
if {$left} {
    fail "$left scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one"
}
lappend notes "chains [join $lengths { and }] flops long, $spare_flops spare flops off them"

puts "check_floorplan: [join $notes {; }]"
foreach text $::failures {
    puts "check_floorplan: FAIL $text"
}
if {[llength $::failures]} {
    error "check_floorplan: [llength $::failures] failures"
}
puts "check_floorplan: PASS"
