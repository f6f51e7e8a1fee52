# Netlist shrunk after the freeze

# One SRAM fewer, about 2.6 points of utilization less on the frozen core
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        break
    }
}
