# Plain flops become their scan twins, SE on scan_en and SI open until the stitch

source $::env(FLOW_COMMON)/scan_lib.tcl

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set enable [$port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $port connect $enable
}

# dbInst swapMaster wants equal pin lists, so each twin is a new instance that takes the old name.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set twin [scan_twin $inst]
    if {$twin eq ""} {
        incr plain
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$scan findITerm [[$term getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan_swap: $swapped flops have scan twins, $plain sequential cells stay plain"
