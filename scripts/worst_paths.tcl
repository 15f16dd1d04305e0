# Worst setup paths at the slow corner and hold paths at the fast corner of a placed stage
#
# Run in a session of the router with the flow's variables (a level's `run` target):
#   DB     the stage's database
#   SDC    the level's constraints
#   OUT    the report
#   COUNT  paths per group in the end-point list (default 10)

foreach name {DB SDC OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "worst_paths: $name is not set"
    }
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

set report [open $::env(OUT) w]
puts $report "[file tail $::env(DB)]: setup at slow, hold at fast, ideal clocks, placement parasitics"
puts $report [format "worst setup %.1f ps at slow, worst hold %.1f ps at fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report
report_checks -corner slow -path_delay max -group_path_count $count -format end >> $::env(OUT)
report_checks -corner slow -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $::env(OUT)
report_checks -corner fast -path_delay min -group_path_count $count -format end >> $::env(OUT)
