# Netlist grown after the freeze

# A copy of every fifth standard cell, about eleven points of utilization more on the frozen core
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [incr count] % 5 == 0} {
        odb::dbInst_create $block $master "outline_case_copy_$count"
    }
}
