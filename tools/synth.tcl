# Synthesis of one level, as in gatesyn tools/synth.tcl top=gemm_tile files=rtl.f ...

# Arguments
array set arg {
    effort high
    goal balanced
    tries 1
    threads 8
    libs {}
    macro_libs {}
    lefs {}
    dont_use {}
    slvt_pattern *_ASAP7_75t_SL
    slvt_share 0.28
    leak_price 0.04
    aim 1
    paths {}
    signoff_home {}
}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set arg($key) $value
}
foreach key {top files sdc out} {
    if {![info exists arg($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
file mkdir $arg(out)
set_thread_count $arg(threads)

# Libraries
# The first Liberty sets the units, so macros come last.
foreach lib [concat $arg(libs) $arg(macro_libs)] {
    read_liberty $lib
}
foreach lef $arg(lefs) {
    read_lef $lef
}
set_dont_use $arg(dont_use)

# Sources
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top $arg(top) -ignore_assertions {*}$sources

# Registers
# Registers keep their names and polarity, so that equivalence and the scan swap can pair them.
# Constant and equal ones stay too, because sign-off's register check can't follow merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port
set_layout_estimate -figures [list leak_price $arg(leak_price) aim $arg(aim)]

# Constraints
set signoff_home $arg(signoff_home)
set sdc_dirs {}
if {$signoff_home ne ""} {
    set sdc_dirs [list -read_dir $signoff_home]
}
read_sdc {*}$sdc_dirs $arg(sdc)

# Synthesis's own budgets for parts of the design, such as a path margin on the cones that
# layout has shown to be critical. They shape the netlist only; the layout and sign-off read
# the SDC alone.
if {$arg(paths) ne ""} {
    source $arg(paths)
}

# Instantiated clock gates
# A gate whose enable is constant would go, so every instantiated one is held.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -effort $arg(effort) -goal $arg(goal) -tries $arg(tries) -stages $arg(out)/stages

# Results
write_netlist $arg(out)/$arg(top).v
write_register_record $arg(out)/registers.tsv
write_reference -findings $arg(out)/reference.findings $arg(out)/reference.v
report_results > $arg(out)/results.txt
report_estimate > $arg(out)/estimate.txt
report_cell_usage > $arg(out)/cells.txt
report_checks -path_count 5 > $arg(out)/paths.txt

# Threshold mix
set total 0
set fast 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[string match $arg(slvt_pattern) $master]} {
        incr fast
    }
}
set share [expr {$total ? double($fast) / $total : 0.0}]
set summary [format "cells %d slvt %d share %.3f limit %.2f" $total $fast $share $arg(slvt_share)]
set report [open $arg(out)/threshold.txt w]
puts $report $summary
close $report
puts $summary
if {$share > $arg(slvt_share)} {
    error "SLVT cells are [format %.1f [expr {100 * $share}]]% of the netlist, over the limit; raise leak_price="
}
