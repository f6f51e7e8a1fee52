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
# It is also written without the forwarded clock, a generated clock on an output port, and
# without the lines that name it. The model writer takes such a clock as the clock of its own
# pin: it wrote trg_clk's arcs from trg_clk itself and none from core_clk, so that a board's
# generated clock on the die's pin found no path from its master and trg_data was timed against
# an ideal trg_clk. Without it, the model has the divider's arc from core_clk to trg_clk, and
# the board defines trg_clk on the die's pin as the SDC view does.
set ::clock_tree_built 1
set sdc constraints/$mode.sdc
if {$view eq "model"} {
    set source [open $sdc]
    set sdc $handoff_dir/skarn_trg_${mode}_${corner}_model.sdc
    set target [open $sdc w]
    set drivers 0
    set forwarded {}
    set naming 0
    while {[gets $source line] >= 0} {
        if {[string match "set_driving_cell *" $line]} {
            incr drivers
            continue
        }
        if {[regexp {^\s*create_generated_clock\s+-name\s+(\S+)\s.*\[get_ports\s+[^\]]+\]\s*$} $line -> clock]} {
            lappend forwarded $clock
            continue
        }
        set names_forwarded 0
        foreach clock $forwarded {
            if {[regexp "(get_clocks|-clock)\\s+\\x7b?$clock\\M" $line]} {
                set names_forwarded 1
            }
        }
        if {$names_forwarded} {
            incr naming
            continue
        }
        puts $target $line
    }
    close $source
    close $target
    if {$drivers == 0} {
        error "handoff: no set_driving_cell in constraints/$mode.sdc to leave out"
    }
    puts "handoff: model constraints leave out board driver lines: $drivers, forwarded clocks: $forwarded, lines that name them: $naming"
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
