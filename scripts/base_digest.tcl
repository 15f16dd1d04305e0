# Every instance of a database, one line each: name master x y orient status

read_db $::env(DB)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    lappend lines "[$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

# A line starts with its name and a space sorts ahead of every other character of a name, so the
# lines sort as their names do.
set out [open $::env(OUT) w]
puts $out "# instances [llength $lines], dbu [$block getDbUnitsPerMicron]"
foreach line [lsort $lines] {
    puts $out $line
}
close $out
