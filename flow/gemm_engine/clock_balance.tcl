# Balance of the tile clock pins and the SRAM clock pins

# The tree builder leaves the 16 tile clock pins 20 to 25 ps apart, more than the 20 ps that
# the tile-to-tile hold margin allows. Each tile pin and SRAM clock pin has a buffer of its own,
# so that buffer's size is chosen to bring its arrival (late, at the slow corner) nearest a
# target: the tiles' mean for the tiles, and the registers' mean for the SRAMs.
set ::engine_leaf_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

proc engine_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc engine_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc engine_balance {pins target} {
    set block [ord::get_db_block]
    foreach pin $pins {
        lassign [split $pin /] inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        if {[llength [$net getITerms]] != 2} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set best [[$driver getMaster] getName]
        set best_error [expr {abs([engine_arrival $pin] - $target)}]
        foreach size $::engine_leaf_sizes {
            replace_cell [get_cells [$driver getName]] ${size}_ASAP7_75t_L
            set error [expr {abs([engine_arrival $pin] - $target)}]
            if {$error < $best_error} {
                set best ${size}_ASAP7_75t_L
                set best_error $error
            }
        }
        replace_cell [get_cells [$driver getName]] $best
    }
}

proc engine_balance_clocks {} {
    set tile_pins [lmap tile [engine_tiles] { string cat [$tile getName] /core_clk }]
    set before [lmap pin $tile_pins { engine_arrival $pin }]
    engine_balance $tile_pins [engine_mean $before]
    set after [lmap pin $tile_pins { engine_arrival $pin }]
    puts [format "Engine: tile clock pins %.1f to %.1f ps, balanced to %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

    set registers [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        get_property $pin arrival_max_rise
    }]
    set mean [engine_mean $registers]
    set sram_pins [lmap sram [engine_srams] { string cat [$sram getName] /clk }]
    engine_balance $sram_pins $mean
    foreach pin $sram_pins {
        puts [format "Engine: %s at %.1f ps, registers' mean %.1f ps" $pin [engine_arrival $pin] $mean]
    }
}
