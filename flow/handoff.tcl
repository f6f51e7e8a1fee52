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

# Measure the OCV of each input's setup and hold checks.
# write_timing_model computes every arc at nominal delay. At the board the derate then scales
# the model's delay arcs but never its check arcs, so the inputs' checks would lose the OCV of
# the paths inside the die (0.37 ns of setup at slow). Each check arc gets the slack that the
# derate takes from its pin, edge by edge.
proc input_check_slacks {} {
    set slacks {}
    set clock_pins {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_pins [get_full_name $source]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_pins} {
            continue
        }
        foreach check {setup hold} property {slack_max slack_min} {
            foreach edge {rise fall} {
                dict set slacks $name $check $edge [get_property $port ${property}_$edge]
            }
        }
    }
    return $slacks
}

proc check_margins {derated nominal} {
    set margins {}
    dict for {name checks} $derated {
        dict for {check edges} $checks {
            dict for {edge slack} $edges {
                set reference [dict get $nominal $name $check $edge]
                if {$slack eq "INF" || $reference eq "INF"} {
                    continue
                }
                dict set margins $name $check $edge [expr {max(0.0, $reference - $slack)}]
            }
        }
    }
    return $margins
}

# Add the margins to the constraint values of the written model
proc add_check_margins {path margins} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set pin ""
    set check ""
    set edge ""
    set changed 0
    set largest 0.0
    set result {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set check ""
            set edge ""
        } elseif {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> check]} {
        } elseif {[regexp {^\s*timing_type :} $line]} {
            set check ""
        } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
        } elseif {$check ne "" && [regexp {_constraint\(} $line]} {
            error "handoff: $pin has a $check table that is not a scalar: $line"
        } elseif {$edge ne "" && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail]} {
            if {![dict exists $margins $pin $check $edge]} {
                error "handoff: no slack for the $check check of $pin, $edge edge"
            }
            set margin [dict get $margins $pin $check $edge]
            set line [format "%s%.5f%s" $head [expr {$value + $margin}] $tail]
            set largest [expr {max($largest, $margin)}]
            incr changed
            set edge ""
        } elseif {$edge ne ""} {
            error "handoff: unparsed line in the $check table of $pin: $line"
        }
        lappend result $line
    }
    if {$changed == 0} {
        error "handoff: no setup or hold constraint in $path"
    }
    set file [open $path w]
    puts -nonewline $file [join $result "\n"]
    close $file
    puts [format "handoff: OCV margins added to %d input constraints, largest %.3f ns" $changed $largest]
}

# Write the timing model of this corner
if {$view eq "model"} {
    set derated [input_check_slacks]
    unset_timing_derate
    set margins [check_margins $derated [input_check_slacks]]
    dict for {name checks} $margins {
        dict for {check edges} $checks {
            puts [format "handoff: OCV margin %s %s rise %.3f fall %.3f ns" $name $check \
                [dict get $edges rise] [dict get $edges fall]]
        }
    }
    write_timing_model -library_name skarn_trg_$corner -cell_name skarn_trg $handoff_dir/skarn_trg_$corner.lib
    add_check_margins $handoff_dir/skarn_trg_$corner.lib $margins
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
