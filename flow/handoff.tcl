# SKARN-TRG hand-off views

source flow/open.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)

# Load one corner, as sign-off does
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# Time the mode on the extracted wires
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/$::env(SPEF_STAGE).$corner.spef

# Write the mode's constraints as read, once
if {$corner eq "slow"} {
    write_sdc $handoff_dir/skarn_trg_$mode.sdc
    puts "handoff: $handoff_dir/skarn_trg_$mode.sdc"
}

# Write the functional timing model of this corner, and the abstract once
if {$mode eq "func"} {
    write_timing_model -library_name skarn_trg_$corner -cell_name skarn_trg $handoff_dir/skarn_trg_$corner.lib
    puts "handoff: $handoff_dir/skarn_trg_$corner.lib"
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/skarn_trg.lef
        puts "handoff: $handoff_dir/skarn_trg.lef"
    }
}
