# SRAM clock pins off the tree builder's macro tree

source [file join $::env(ENGINE_FLOW) plan.tcl]

# The tree builder would put the SRAMs on the tiles' macro tree, far from the registers they
# talk to, and their hold would need many buffers. So each SRAM clock pin is taken off its net
# here, and post_cts.tcl hangs it on the leaf net of the nearest register of the same clock
# (a spare flop does not count).
set ::engine_sram_clocks {}
foreach sram [engine_srams] {
    set clock_pin [$sram findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE" || ![$iterm isInputSignal] \
                || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $iterm
            set best $distance
        }
    }
    if {$nearest eq ""} {
        puts "Engine: [$sram getName] shares its clock net with no register, left on it"
        continue
    }
    lappend ::engine_sram_clocks [list [$sram getName] [[$nearest getInst] getName] \
        [[$nearest getMTerm] getName]]
    $clock_pin disconnect
    puts "Engine: [$sram getName] clock follows [[$nearest getInst] getName]"
}
