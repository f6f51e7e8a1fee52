# SKARN-TRG hand-off views

source flow/open.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)

# Load one corner, as sign-off does
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# Time the mode on the extracted wires.
# A timing model is written without the board driver on the inputs, which write_timing_model
# would otherwise count into every arc from an input, the clock inputs' too.
set ::clock_tree_built 1
set sdc constraints/$mode.sdc
if {$view eq "model"} {
    set source [open $sdc]
    set sdc $handoff_dir/skarn_trg_${mode}_${corner}_model.sdc
    set target [open $sdc w]
    set dropped 0
    while {[gets $source line] >= 0} {
        if {[string match "set_driving_cell *" $line]} {
            incr dropped
            continue
        }
        puts $target $line
    }
    close $source
    close $target
    if {$dropped == 0} {
        error "handoff: no set_driving_cell in constraints/$mode.sdc to leave out"
    }
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/$::env(SPEF_STAGE).$corner.spef

# Write the timing model of this corner
if {$view eq "model"} {
    write_timing_model -library_name skarn_trg_$corner -cell_name skarn_trg $handoff_dir/skarn_trg_$corner.lib
    file delete $sdc
    puts "handoff: $handoff_dir/skarn_trg_$corner.lib"
}

# Write the mode's constraints as read, and the abstract once
if {$view eq "constraints"} {
    write_sdc $handoff_dir/skarn_trg_$mode.sdc
    puts "handoff: $handoff_dir/skarn_trg_$mode.sdc"
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/skarn_trg.lef
        puts "handoff: $handoff_dir/skarn_trg.lef"
    }
}
